#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import math
import os
import re
import sys

MACRO = "fakeram_256x64"
CHANNEL_UM = 8.0
UTILIZATION_TOLERANCE = 1.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
READ_CHAINS = 7
BUFFER_PINS = {"A": "Y"}


def read_make_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match and "$(" not in match.group(2):
                    settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.nets = {}
        self.special_layers = {}
        sections = {}
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        current = words[0]
                        sections[current] = []
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [number / self.units for number in numbers[:4]]
                    elif words[0] == "ROW":
                        self.rows.append(self.read_row(words))
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    sections[current].append(line)
        for words in statements(sections.get("COMPONENTS", [])):
            self.read_component(words)
        for words in statements(sections.get("PINS", [])):
            self.read_pin(words)
        for words in statements(sections.get("BLOCKAGES", [])):
            self.read_blockage(words)
        for words in statements(sections.get("NETS", [])):
            self.read_net(words)
        for words in statements(sections.get("SPECIALNETS", [])):
            if words and words[0] == "-":
                self.special_layers[words[1]] = {
                    words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED")
                }

    def read_row(self, words):
        x, y = int(words[3]) / self.units, int(words[4]) / self.units
        count = int(words[7])
        step = int(words[11]) / self.units
        return (x, y, x + count * step)

    def read_component(self, words):
        if words[0] != "-":
            return
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / self.units
                entry["y"] = int(words[index + 3]) / self.units
                entry["orient"] = words[index + 5]
        self.components[words[1]] = entry

    def read_pin(self, words):
        if words[0] != "-":
            return
        entry = {"layer": None, "x": None, "y": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                entry["x"] = int(words[index + 2]) / self.units
                entry["y"] = int(words[index + 3]) / self.units
            elif word == "USE":
                entry["use"] = words[index + 1]
        self.pins[words[1]] = entry

    def read_blockage(self, words):
        if "PLACEMENT" not in words or "RECT" not in words:
            return
        owner = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
        numbers = [int(word) / self.units for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
        self.blockages.append((owner, numbers[:4]))

    def read_net(self, words):
        if words[0] != "-":
            return
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[words[1]] = members


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_outline(check, layout, settings):
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    same = layout.die is not None and all(abs(a - b) < 0.001 for a, b in zip(layout.die, die))
    check.report("outline", same, f"die {layout.die} against DIE_AREA {die}")
    width, height = die[2] - die[0], die[3] - die[1]
    check.report("aspect", abs(height - 2.0 * width) < 0.01, f"die {width:.3f} x {height:.3f} um, west edge the long one")
    return die, core


def check_utilization(check, layout, settings, sizes, core, stage):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = taps = 0.0
    for component in layout.components.values():
        width, height = sizes[component["master"]]
        if component["master"] == MACRO:
            macros += width * height
        elif component["master"].startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
    utilization = 100.0 * (cells + macros) / core_area
    target = 100.0 * float(settings["OUTLINE_UTILIZATION"])
    detail = (
        f"{stage} cells {cells:.1f} um2 and macros {macros:.1f} um2 over core {core_area:.1f} um2 "
        f"is {utilization:.2f} % (taps {taps:.1f} um2 aside)"
    )
    if stage == "floorplan":
        passed = abs(utilization - target) <= UTILIZATION_TOLERANCE
        check.report("utilization", passed, f"{detail}, target {target:.0f} +/- {UTILIZATION_TOLERANCE} %")
    else:
        print(f"note  utilization: {detail}", flush=True)


def check_macros(check, layout, settings, sizes, core):
    memories = {name: component for name, component in layout.components.items() if component["master"] == MACRO}
    check.report("macro count", len(memories) == 9, f"{len(memories)} {MACRO}")
    if not memories:
        return
    boxes = {name: box_of(component, sizes) for name, component in memories.items()}
    for name, component in sorted(memories.items()):
        passed = component["status"] == "FIXED" and component["orient"] in ("N", "FS")
        check.report("macro orientation", passed, f"{name} {component['status']} {component['orient']} (R0 or MX, pins west)")

    # Two columns, the outer one against the east core edge
    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0], 3), []).append(name)
    lefts = sorted(columns)
    passed = len(lefts) == 2 and len(columns[lefts[1]]) == 5 and len(columns[lefts[0]]) == 4
    check.report("macro columns", passed, f"{[len(columns[left]) for left in lefts]} SRAMs in columns at x {lefts}")
    if len(lefts) == 2:
        outer_right = max(boxes[name][2] for name in columns[lefts[1]])
        inner_right = max(boxes[name][2] for name in columns[lefts[0]])
        check.report("outer column", abs(outer_right - core[2]) < 0.1, f"east edge {outer_right:.3f} um, core edge {core[2]:.3f} um")
        channel = lefts[1] - inner_right
        check.report("channel", CHANNEL_UM <= channel < CHANNEL_UM + 0.1, f"{channel:.3f} um between the columns")

    # Inside the core and clear of each other
    inside = all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] + 0.001 and b[3] <= core[3] + 0.001 for b in boxes.values())
    check.report("macros in core", inside, "every SRAM lies inside the core")
    names = sorted(boxes)
    overlaps = [
        (a, b) for i, a in enumerate(names) for b in names[i + 1:]
        if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]
    ]
    check.report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

    # Keep-outs: a placement blockage and no rows around every SRAM
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for name, box in sorted(boxes.items()):
        want = (max(core[0], box[0] - halo_x), max(core[1], box[1] - halo_y), min(core[2], box[2] + halo_x), min(core[3], box[3] + halo_y))
        covered = any(
            rect[0] <= want[0] + 0.001 and rect[1] <= want[1] + 0.001 and rect[2] >= want[2] - 0.001 and rect[3] >= want[3] - 0.001
            for owner, rect in layout.blockages
        )
        rows_inside = [
            row for row in layout.rows
            if want[1] - 0.001 < row[1] < want[3] - 0.001 and row[0] < want[2] - 0.001 and row[2] > want[0] + 0.001
        ]
        check.report("keep-out", covered and not rows_inside, f"{name} blockage {'found' if covered else 'missing'}, {len(rows_inside)} rows inside")


def check_pins(check, layout, pins_dir, die):
    west = read_pin_order(os.path.join(pins_dir, "west.txt"))
    south = read_pin_order(os.path.join(pins_dir, "south.txt"))
    signals = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check.report("pin lists", signals == set(west) | set(south), f"{len(signals)} signal ports, {len(west)} west and {len(south)} south listed")

    missing = [name for name in west + south if name not in layout.pins or layout.pins[name]["x"] is None]
    check.report("pins placed", not missing, f"{len(missing)} listed ports without a placed pin {missing[:5]}")
    if missing:
        return
    layers = [name for name in signals if layout.pins[name]["layer"] not in SIGNAL_LAYERS]
    check.report("pin layers", not layers, f"{len(layers)} signal pins above M7 {layers[:5]}")

    off_west = [name for name in west if layout.pins[name]["x"] > die[0] + 0.1]
    check.report("west side", not off_west, f"{len(off_west)} of {len(west)} west pins off the west edge {off_west[:5]}")
    heights = [layout.pins[name]["y"] for name in west]
    disorder = [west[index + 1] for index in range(len(west) - 1) if heights[index + 1] >= heights[index]]
    check.report("west order", not disorder, f"{len(disorder)} pins out of north-to-south order {disorder[:5]}")

    off_south = [name for name in south if layout.pins[name]["y"] > die[1] + 0.1]
    check.report("south side", not off_south, f"{len(off_south)} of {len(south)} south pins off the south edge {off_south[:5]}")
    places = [layout.pins[name]["x"] for name in south]
    disorder = [south[index + 1] for index in range(len(south) - 1) if places[index + 1] <= places[index]]
    check.report("south order", not disorder, f"{len(disorder)} pins out of west-to-east order {disorder[:5]}")

    middle = (die[0] + die[2]) / 2.0
    clock = layout.pins["clk_rd"]["x"]
    check.report("clk_rd", abs(clock - middle) <= 0.1, f"at x {clock:.3f} um, middle {middle:.3f} um")
    check.report("fabric pins", south[:2] == ["HCLK", "HRESETn"], f"west end of the south edge holds {south[:2]}")


def check_scan(check, layout):
    pin_net = {}
    for net, members in layout.nets.items():
        for member in members:
            pin_net[member] = net
    masters = {name: component["master"] for name, component in layout.components.items()}

    def sinks(net, seen):
        # Follow a net through buffers and inverters to its real loads
        found = []
        for member in layout.nets.get(net, []):
            inst, pin = member
            master = masters.get(inst, "")
            if inst != "PIN" and pin in BUFFER_PINS and re.match(r"(BUF|INV|HB)", master):
                following = pin_net.get((inst, BUFFER_PINS[pin]))
                if following and following not in seen:
                    seen.add(following)
                    found += sinks(following, seen)
            else:
                found.append(member)
        return found

    def clock_root(net, depth=0):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                return pin
        for inst, pin in layout.nets.get(net, []):
            if pin in ("Y", "GCLK") and depth < 40:
                source = pin_net.get((inst, "A")) or pin_net.get((inst, "CLK"))
                if source:
                    return clock_root(source, depth + 1)
        return None

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    chained = set()
    chains = []
    for index in range(READ_CHAINS + 1):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        net = start
        ended = False
        while net and len(chain) <= len(scan_flops):
            loads = sinks(net, {net})
            if ("PIN", f"scan_out[{index}]") in loads:
                ended = True
                break
            next_flops = [inst for inst, pin in loads if pin == "SI" and inst in scan_flops]
            if len(next_flops) != 1:
                break
            chain.append(next_flops[0])
            net = pin_net.get((next_flops[0], "QN"))
        chains.append(chain)
        chained.update(chain)
        domains = {clock_root(pin_net.get((inst, "CLK"))) for inst in chain}
        expected = "HCLK" if index == READ_CHAINS else "clk_rd"
        last = chain[-1] if chain else ""
        check.report(
            f"scan chain {index}",
            ended and domains == {expected} and "meta" not in last,
            f"{len(chain)} flops, {'ends at' if ended else 'does not reach'} scan_out[{index}], clocks {sorted(map(str, domains))}, last {last}",
        )
    left_out = scan_flops - chained
    check.report("scan coverage", not left_out, f"{len(chained)} of {len(scan_flops)} scan flops on chains, {sorted(left_out)[:3]}")
    plain = [name for name, master in masters.items() if re.match(r"DFFH", master)]
    check.report("scan swap", not plain, f"{len(plain)} DFFH flops left unscanned {plain[:3]}")


def check_layers(check, layout, settings):
    check.report("routing layers", settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        check.report(f"{net} grid", {"M8", "M9"} <= layers, f"layers {sorted(layers)}")
        pin = layout.pins.get(net, {})
        check.report(f"{net} pin", pin.get("layer") == "M9", f"block pin on {pin.get('layer')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/pnr/placed.def")
    parser.add_argument("--floorplan", default="build/pnr/floorplan.def")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk", "flow/outline.mk"])
    parser.add_argument("--pins", default="pins")
    parser.add_argument("--lef", nargs="+", default=None)
    options = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = options.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + [os.path.join(platform, f"{MACRO}.lef")]
    sizes = read_lef_sizes(lefs)
    settings = read_make_settings(options.config)
    check = Checker()

    print(f"reading {options.floorplan}", flush=True)
    floorplan = Def(options.floorplan)
    die, core = check_outline(check, floorplan, settings)
    check_utilization(check, floorplan, settings, sizes, core, "floorplan")

    print(f"reading {options.layout}", flush=True)
    layout = Def(options.layout)
    check_outline(check, layout, settings)
    check_utilization(check, layout, settings, sizes, core, "placed")
    check_macros(check, layout, settings, sizes, core)
    check_pins(check, layout, options.pins, die)
    check_scan(check, layout)
    check_layers(check, layout, settings)

    if check.failed:
        print(f"check_layout: {check.failed} checks failed")
        return 1
    print("check_layout: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
