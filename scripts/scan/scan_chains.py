#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import re
import sys
import time

CHAINS = 8
DOMAINS = ["clk_rd"] * 7 + ["HCLK"]
SCAN_FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\d)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)\w+_ASAP7_75t_\w+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^\s(){}]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
PORT_LIST = re.compile(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[\d+:\d+\]\s+)?(\w+(?:\s*,\s*\w+)*)\s*[;,]?\s*$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, cell_pins):
        self.cell_pins = cell_pins
        self.instances = {}
        self.loads = {}
        self.driver = {}
        self.ports = {}
        self.aliases = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            self.parse(statement)
        for port, net in list(self.aliases.items()):
            self.loads.setdefault(net, []).append(("port", port))

    def parse(self, statement):
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, name = port.groups()
            if msb is None:
                self.ports[name] = direction
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            return
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("module", "wire"):
            return
        cell, name, connections = instance.groups()
        name = net_name(name)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        self.instances[name] = (cell, pins)
        directions = self.cell_pins.get(cell, {})
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# Read pin directions from module headers, one or several names a line,
# and skip the primitives between modules
def read_cell_pins(paths):
    cells = {}
    current = None
    for path in paths:
        for line in open(path):
            module = MODULE.match(line)
            if module:
                current = cells.setdefault(module.group(1), {})
                continue
            if re.match(r"^\s*(endmodule|primitive)\b", line):
                current = None
                continue
            port = PORT_LIST.match(line)
            if port and current is not None:
                for name in re.split(r"\s*,\s*", port.group(2).strip()):
                    if name:
                        current[name] = port.group(1)
    return cells


# Follow a net through buffers and inverters to every SI pin and scan output
# it reaches
def scan_targets(netlist, net, inversions=0, seen=None):
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    targets = []
    if net.startswith("scan_out["):
        targets.append(("port", net, inversions))
    for name, pin in netlist.loads.get(net, []):
        if name == "port":
            if pin.startswith("scan_out["):
                targets.append(("port", pin, inversions))
            continue
        cell = netlist.cell(name)
        if SCAN_FLOP.match(cell) and pin == "SI":
            targets.append(("flop", name, inversions))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
            step = 1 if INVERTER.match(cell) else 0
            targets += scan_targets(netlist, netlist.pin(name, "Y"), inversions + step, seen)
    return targets


# Walk a clock pin back through buffers, inverters and clock gates to its port
def clock_root(netlist, net, roots):
    path = []
    while net not in roots:
        path.append(net)
        if net in netlist.ports:
            roots[net] = net
            break
        if net not in netlist.driver or len(path) > 200:
            roots[net] = None
            break
        name, _ = netlist.driver[net]
        cell = netlist.cell(name)
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pin(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.pin(name, "CLK")
        else:
            roots[net] = None
            break
    for step in path:
        roots[step] = roots[net]
    return roots[net]


def trace(netlist):
    chains = []
    errors = []
    roots = {}
    chained = set()
    for index in range(CHAINS):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        flops = []
        inversions = 0
        net = port_in
        ends = None
        while True:
            targets = scan_targets(netlist, net)
            if len(targets) != 1:
                where = flops[-1] if flops else port_in
                found = ", ".join(target[1] for target in targets) or "nothing"
                errors.append(f"chain {index}: {where} reaches {found}, not exactly one SI or scan_out")
                break
            kind, name, steps = targets[0]
            inversions += steps
            if kind == "port":
                ends = name
                break
            if name in chained:
                errors.append(f"chain {index}: {name} is reached twice")
                break
            chained.add(name)
            flops.append(name)
            inversions += 1
            net = netlist.pin(name, "QN")
        if ends is not None and ends != port_out:
            errors.append(f"chain {index}: ends at {ends}, not {port_out}")

        domains = sorted({str(clock_root(netlist, netlist.pin(flop, "CLK"), roots)) for flop in flops})
        if len(domains) > 1:
            errors.append(f"chain {index}: crosses domains {', '.join(domains)}")
        domain = domains[0] if len(domains) == 1 else "/".join(domains)
        if flops and domain != DOMAINS[index]:
            errors.append(f"chain {index}: clocked from {domain}, expected {DOMAINS[index]}")
        chains.append({"index": index, "length": len(flops), "inversions": inversions,
                       "domain": domain, "first": flops[0] if flops else None,
                       "last": flops[-1] if flops else None, "flops": flops})
        print(f"trace: chain {index} {domain:6} {len(flops):5} flops, "
              f"{inversions} inversions, ends at {ends}", flush=True)

    # Every scan flop must sit on a chain
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    loose = [name for name in scan_flops if name not in chained]
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    print(f"trace: {len(chained)} of {len(scan_flops)} scan flops on chains", flush=True)
    return chains, errors


# Write a latch model for each clock gate, and an empty one for each
# physical-only cell (taps, fillers, decaps), that the cell models lack
def write_missing_models(netlist, cell_pins, path):
    unconnected = {}
    for cell, pins in netlist.instances.values():
        unconnected[cell] = unconnected.get(cell, True) and not pins
    with open(path, "w") as out:
        out.write("// Cell models missing from the kit\n")
        for cell in sorted(unconnected):
            if cell in cell_pins:
                continue
            if CLOCK_GATE.match(cell):
                out.write(f"\nmodule {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                          "  reg open;\n"
                          "  always @(CLK or ENA or SE)\n"
                          "    if (!CLK) open = ENA | SE;\n"
                          "  assign GCLK = CLK & open;\n"
                          "endmodule\n")
                cell_pins[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
            elif unconnected[cell]:
                out.write(f"\nmodule {cell};\nendmodule\n")
                cell_pins[cell] = {}


def write_parameters(chains, path, margin):
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + margin
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    with open(path, "w") as out:
        out.write("// Scan chains of the routed netlist\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
    return cycles


def run_trace(args):
    start = time.time()
    cell_pins = read_cell_pins(args.cells)
    print(f"trace: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, {})
    write_missing_models(netlist, cell_pins, args.models)
    netlist = Netlist(args.netlist, cell_pins)
    missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cell_pins})
    print(f"trace: {len(netlist.instances)} instances, {len(netlist.ports)} port bits", flush=True)

    chains, errors = trace(netlist)
    if missing:
        errors.append(f"no model for {', '.join(missing)}")
    with open(args.report, "w") as out:
        json.dump({"chains": chains, "errors": errors}, out, indent=1)
    if all(chain["length"] for chain in chains):
        cycles = write_parameters(chains, args.parameters, args.margin)
        print(f"trace: shift of {cycles} cycles", flush=True)
    for error in errors:
        print(f"trace: ERROR {error}", flush=True)
    print(f"trace: {'FAIL' if errors else 'PASS'} in {time.time() - start:.1f} s", flush=True)
    return 1 if errors else 0


# Copy the netlist with one pin of a mid-chain flop tied to a constant
def run_break(args):
    chains = json.load(open(args.report))["chains"]
    flops = chains[args.chain]["flops"]
    victim = flops[len(flops) // 2]
    text = open(args.netlist).read()
    escaped = victim if re.fullmatch(r"\w+", victim) else "\\" + victim
    header = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if not header:
        print(f"break: {victim} not found", flush=True)
        return 1
    end = text.index(";", header.end())
    statement = text[header.end():end]
    changed, count = re.subn(r"\.%s\s*\([^)]*\)" % args.pin, f".{args.pin}({args.value})", statement)
    if count != 1:
        print(f"break: {args.pin} of {victim} not found", flush=True)
        return 1
    with open(args.output, "w") as out:
        out.write(text[:header.end()] + changed + text[end:])
    print(f"break: chain {args.chain}, {args.pin} of {victim} tied to {args.value} in {args.output}",
          flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tracer = commands.add_parser("trace")
    tracer.add_argument("--netlist", required=True)
    tracer.add_argument("--cells", nargs="+", required=True)
    tracer.add_argument("--models", required=True)
    tracer.add_argument("--report", required=True)
    tracer.add_argument("--parameters", required=True)
    tracer.add_argument("--margin", type=int, default=64)

    breaker = commands.add_parser("break")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--report", required=True)
    breaker.add_argument("--chain", type=int, default=3)
    breaker.add_argument("--pin", default="SI")
    breaker.add_argument("--value", default="1'b0")
    breaker.add_argument("--output", required=True)

    args = parser.parse_args()
    return run_trace(args) if args.command == "trace" else run_break(args)


if __name__ == "__main__":
    sys.exit(main())
