#!/usr/bin/env python3
"""Netlist copies for the equivalence check of an ECO"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK", "clk"}
SUPPLY_PINS = {"VDD", "VSS"}

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENTIFIER + r"|\d+'[bh][0-9a-fA-F]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


def log(text):
    print(f"eco_pad: {text}", flush=True)


def db_name(text):
    """Name of a Verilog identifier as the layout database holds it"""
    text = text.strip()
    if text.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", text[1:])
    return text


def read_lef(paths):
    """Pin directions of every cell, and the names of the blocks"""
    pins = {}
    blocks = set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                pins[cell] = {}
            elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(cell)
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                pins[cell][pin] = words[1].lower()
            elif cell and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, blocks


class Netlist:
    """Flat structural netlist with bit-level pins and nets"""

    def __init__(self, path, cell_pins, blocks):
        self.path = path
        self.cell_pins = cell_pins
        self.blocks = blocks
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        body = text[text.index(");") + 2:]
        assigns = []
        for statement in body.split(";"):
            if PORT.match(statement):
                direction, msb, lsb, name = PORT.match(statement).groups()
                bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
            elif ASSIGN.match(statement):
                assigns.append(ASSIGN.match(statement).groups())
            else:
                self.read_instance(statement)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        assigned = set()
        for left, right in assigns:
            left, right = db_name(left), db_name(right)
            if self.ports.get(left) != "output":
                raise SystemExit(f"eco_pad: {path}: assign to {left}, which is not an output port")
            self.loads[right].append(("<port>", left))
            assigned.add(left)
        for port, direction in self.ports.items():
            if direction == "output" and port not in assigned:
                self.loads[port].append(("<port>", port))

    def read_instance(self, statement):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "wire", "endmodule"):
            return
        master, name, connections = match.groups()
        name = db_name(name)
        directions = self.cell_pins.get(master)
        if directions is None:
            raise SystemExit(f"eco_pad: {self.path}: no LEF view of {master} ({name})")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit for bit in re.split(r"\s*,\s*", net[1:-1].strip()) if bit]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = db_name(bit)
            else:
                pins[pin] = db_name(net)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in SUPPLY_PINS or re.match(r"\d+'", net):
                continue
            if directions.get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def is_state(self, name):
        master = self.master(name)
        return master in self.blocks or bool(SEQUENTIAL.match(master))

    def inputs(self, name):
        master, pins = self.cells[name]
        directions = self.cell_pins[master]
        return {pin: net for pin, net in pins.items()
                if directions.get(pin) != "output" and pin not in SUPPLY_PINS}

    def outputs(self, name):
        master, pins = self.cells[name]
        directions = self.cell_pins[master]
        return {pin: net for pin, net in pins.items() if directions.get(pin) == "output"}


def write_padded(old, new, cut, old_output, new_output):
    """Copies of both netlists for an equivalence checker, which pairs the
    registers by name. The old copy gets each new register, and in both the
    data pins of the new registers and of the listed ones are held on the
    register's own output, so that the checker proves all other pins alike."""
    added = sorted(name for name in new.cells if new.is_state(name) and name not in old.cells)
    held = set(cut) | {(name, pin) for name in added for pin in new.inputs(name) if pin not in CLOCK_PINS}
    lines = []
    for name in added:
        master, pins = new.cells[name]
        clock = new.driver[pins["CLK"]]
        clock_net = clock[1] if clock[0] == "<port>" else old.cells[clock[0]][1][clock[1]]
        output = f"eco_pad_{len(lines)}"
        lines.append(f"  wire {output};\n  {master} {verilog_name(name)} "
                     f"(.QN({output}), .CLK({verilog_name(clock_net)}), .D({output}));")
    for netlist, output, extra in ((old, old_output, lines), (new, new_output, [])):
        text = open(netlist.path).read()
        for name, pin in sorted(held):
            if name not in netlist.cells:
                continue
            header = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
            close = text.index(";", header.end())
            own = netlist.cells[name][1]["QN"]
            statement, count = re.subn(r"\.%s\s*\([^)]*\)" % re.escape(pin), f".{pin}({verilog_name(own)})",
                                       text[header.end():close])
            if count != 1:
                raise SystemExit(f"eco_pad: pin {pin} of {name} not found in {netlist.path}")
            text = text[:header.end()] + statement + text[close:]
        end = text.rindex("endmodule")
        with open(output, "w") as out:
            out.write(text[:end] + "".join(line + "\n" for line in extra) + text[end:])
        log(f"{output}: {len(extra)} registers added, {len(held)} data pins held")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name.replace("\\", "") + " "


def read_differences(path):
    """Register and macro pins that the equivalence checker found to differ"""
    pins = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, pin = line.rpartition("/") if "/" in line else (line, "", "")
            pins.add((db_name("\\" + name + " ") if pin else name, pin))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pad", nargs=2, required=True, metavar=("OLD", "NEW"),
                        help="the two copies to write")
    parser.add_argument("--hold", help="pins to hold in both copies")
    options = parser.parse_args()

    cell_pins, blocks = read_lef(options.lef)
    log(f"{len(cell_pins)} cells in the LEF views")
    cut = read_differences(options.hold) if options.hold else set()
    write_padded(Netlist(options.old, cell_pins, blocks), Netlist(options.new, cell_pins, blocks),
                 cut, *options.pad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
