#!/usr/bin/env python3
"""Functional patch from a released layout's netlist to a new synthesized one"""

import argparse
import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            start = match.end()
            depth = 0
            end = start
            for index in range(text.index("{", start), len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        end = index
                        break
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % pin, "v['%s']" % pin, text)
    return eval("lambda v, m: (%s) & m" % text)


# Parse a flat gate-level netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    """A flat name as the layout database holds it, with its brackets escaped"""
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            words = tokens(handle.read())
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse(words)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = 1 if high >= low else -1
            return ["%s[%d]" % (name, bit) for bit in range(high, low - step, -step)]
        return [name]

    def signal(self, words, at):
        """One connection expression as a list of bit names, MSB first"""
        word = words[at]
        if word == "{":
            items = []
            at += 1
            while words[at] != "}":
                part, at = self.signal(words, at)
                items += part
                if words[at] == ",":
                    at += 1
            return items, at + 1
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)], at + 1
        name = plain(word)
        at += 1
        if at < len(words) and words[at] == "[":
            high = int(words[at + 1])
            if words[at + 2] == ":":
                low = int(words[at + 3])
                step = 1 if high >= low else -1
                return ["%s[%d]" % (name, bit) for bit in range(high, low - step, -step)], at + 5
            return ["%s[%d]" % (name, high)], at + 3
        return self.bits(name), at

    def parse(self, words):
        at = words.index(";") + 1
        while at < len(words):
            word = words[at]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                at += 1
                width = None
                if words[at] == "[":
                    width = (int(words[at + 1]), int(words[at + 3]))
                    at += 5
                while True:
                    name = plain(words[at])
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    at += 1
                    if words[at] == ";":
                        break
                    at += 1
                at += 1
                continue
            if word == "assign":
                left, at = self.signal(words, at + 1)
                right, at = self.signal(words, at + 1)
                self.assigns += list(zip(left, right))
                at += 1
                continue
            cell = word
            name = plain(words[at + 1])
            at += 3
            pins = {}
            while words[at] != ")":
                if words[at] == ",":
                    at += 1
                    continue
                pin = words[at + 1]
                at += 3
                if words[at] == ")":
                    pins[pin] = []
                    at += 1
                    continue
                bits, at = self.signal(words, at)
                pins[pin] = bits
                at += 1
            self.instances[name] = (cell, pins)
            at += 2


def master_base(cell):
    return cell


# Evaluate every net for random values of the leaves
class Simulation:
    def __init__(self, netlist, library, leaves, width, tied):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.driver = {}
        self.state = {}
        self.next_state = {}
        self.macro_inputs = {}
        self.functions = {}
        for name, (cell, pins) in netlist.instances.items():
            info = library.get(cell)
            if info is None or cell.startswith("fakeram"):
                if cell.startswith("fakeram"):
                    for pin, bits in pins.items():
                        if pin in ("rd_out",):
                            for index, bit in enumerate(reversed(bits)):
                                self.values[bit] = leaves("%s/%s[%d]" % (name, pin, index))
                        else:
                            self.macro_inputs[(name, pin)] = bits
                    continue
                if not pins:
                    continue
                raise SystemExit("eco_cones: no Liberty cell for %s (%s)" % (cell, name))
            outputs = [pin for pin, (direction, _) in info.items() if direction == "output"]
            if SEQUENTIAL.match(cell):
                for pin in outputs:
                    for bit in pins.get(pin, []):
                        self.values[bit] = leaves("%s/%s" % (name, pin))
                self.state[name] = (cell, pins)
                continue
            for pin in outputs:
                for bit in pins.get(pin, []):
                    self.driver[bit] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.values[bit] = tied.get(bit, leaves("port/" + bit))
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases[left] = right

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            info = self.library[cell]
            inputs = [name for name, (direction, _) in info.items() if direction == "input"]
            expression = info[pin][1]
            if expression is None:
                raise SystemExit("eco_cones: %s/%s has no function" % (cell, pin))
            self.functions[key] = (compile_function(expression, inputs), inputs)
        return self.functions[key]

    def value(self, bit):
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in self.aliases:
                source = self.aliases[net]
                if source in self.values:
                    self.values[net] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if net not in self.driver:
                raise SystemExit("eco_cones: net %s has no driver" % net)
            name, pin = self.driver[net]
            cell, pins = self.netlist.instances[name]
            evaluate, inputs = self.function(cell, pin)
            missing = [pins[i][0] for i in inputs if pins.get(i) and pins[i][0] not in self.values]
            if missing:
                stack += missing
                continue
            arguments = {i: self.values[pins[i][0]] if pins.get(i) else 0 for i in inputs}
            self.values[net] = evaluate(arguments, self.mask)
            stack.pop()
        return self.values[bit]

    def register_input(self, name):
        cell, pins = self.state[name]
        data = self.value(pins["D"][0])
        if "SE" in pins:
            enable = self.value(pins["SE"][0])
            scan = self.value(pins["SI"][0])
            data = (enable & scan) | (~enable & data & self.mask)
        return data


PATCH_PROCS = r"""
set eco_block [ord::get_db_block]
set eco_freed {}

proc eco_net {name} {
  if {$name in {1'b0 1'b1}} {
    return [eco_tie [string index $name end]]
  }
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_new_net {name} {
  odb::dbNet_create $::eco_block $name
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc eco_tie {level} {
  set name eco1_tie$level
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set inst [odb::dbInst_create $::eco_block [eco_master [expr {$level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] $name]
    set net [odb::dbNet_create $::eco_block $name]
    [$inst findITerm [expr {$level ? "H" : "L"}]] connect $net
  }
  return $net
}

# Make one new cell and wire its outputs and inputs
proc eco_cell {name master outputs inputs} {
  set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

# Make a new flop on the root of its clock; the scan and clock steps swap
# it for its scan twin and move its clock to a leaf of the tree
proc eco_flop {name master data clock output} {
  set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]
  [$inst findITerm D] connect [eco_net $data]
  [$inst findITerm CLK] connect [eco_net $clock]
  if {$output ne ""} {
    [$inst findITerm QN] connect [eco_net $output]
  }
}

# Feed a flop of 1.0 from its new cone
proc eco_reconnect {name data} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no flop $name"
  }
  set iterm [$inst findITerm D]
  lappend ::eco_freed [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $data]
}

# Remove the gates of 1.0 that drive nothing any more, cone by cone
proc eco_loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc eco_sweep {} {
  set removed 0
  set front $::eco_freed
  while {[llength $front] > 0} {
    set net [$::eco_block findNet [lindex $front 0]]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [eco_loaded $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set live 0
      set inputs {}
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {$other eq "NULL"} {
          continue
        }
        if {[$pin isInputSignal]} {
          lappend inputs [$other getName]
        } elseif {[$pin isOutputSignal] && $other ne $net && [eco_loaded $other]} {
          set live 1
        }
      }
      if {$live} {
        continue
      }
      puts "eco: removed [$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
      incr removed
      lappend front {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "eco: swept $removed cells of 1.0 left without a load"
}

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--changed", help="data pins that the equivalence checker found changed")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print("eco_cones: reading the cell library")
    library = read_liberty(args.lib)
    print("eco_cones: reading %s" % args.old)
    old = Netlist(args.old)
    print("eco_cones: reading %s" % args.new)
    new = Netlist(args.new)

    # Give every leaf one random value, shared by both netlists
    generator = random.Random(args.seed)
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(args.width)
        return leaf_values[key]

    tied = {"scan_en": 0}
    print("eco_cones: simulating %d random states" % args.width)
    before = Simulation(old, library, leaves, args.width, tied)
    after = Simulation(new, library, leaves, args.width, tied)

    # Mark the nets that depend on a new register. Random values rarely hit a
    # narrow decode, so a cone that reads a new register counts as changed
    # even where the values agree.
    loads = {}
    for name, (cell, pins) in new.instances.items():
        if name in after.state or cell not in library:
            continue
        for pin, bits in pins.items():
            if library[cell].get(pin, ("", None))[0] == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append(name)
    for left, right in new.assigns:
        loads.setdefault(right, []).append(("assign", left))
    marked = set()
    front = []
    for name in after.state:
        if name not in before.state:
            cell, pins = after.state[name]
            for pin, (direction, _) in library[cell].items():
                if direction == "output":
                    front += pins.get(pin, [])
    while front:
        net = front.pop()
        if net in marked:
            continue
        marked.add(net)
        for load in loads.get(net, []):
            if isinstance(load, tuple):
                front.append(load[1])
                continue
            cell, pins = new.instances[load]
            for pin, (direction, _) in library[cell].items():
                if direction == "output":
                    front += pins.get(pin, [])

    # Find the registers and outputs whose next state changed. The
    # equivalence checker's list is taken whole; a register that the random
    # values show changed must be on it too.
    proved = None
    if args.changed:
        with open(args.changed) as handle:
            proved = {line.strip().rsplit("/", 1)[0] for line in handle if line.strip()}
    changed = []
    for name in sorted(after.state):
        cell, pins = after.state[name]
        if "D" not in pins:
            continue
        if name not in before.state:
            changed.append((name, "new"))
            continue
        differs = after.register_input(name) != before.register_input(name)
        if proved is not None and differs and name not in proved:
            raise SystemExit("eco_cones: %s differs on random values but was proved equal" % name)
        if pins["D"][0] in marked or differs or proved is not None and name in proved:
            changed.append((name, "changed"))
    removed = sorted(set(before.state) - set(after.state))
    outputs = []
    for port, direction in new.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        for bit in new.bits(port):
            if bit in marked or after.value(bit) != before.value(bit):
                outputs.append(bit)
    for (name, pin), bits in after.macro_inputs.items():
        for bit in bits:
            if bit.startswith("1'b"):
                continue
            if (name, pin) in before.macro_inputs:
                continue
            raise SystemExit("eco_cones: macro input %s/%s is not in the old netlist" % (name, pin))
    print("eco_cones: %d registers new or changed, %d removed, %d outputs changed"
          % (len(changed), len(removed), len(outputs)))
    if removed:
        raise SystemExit("eco_cones: registers removed by the change: %s" % " ".join(removed[:10]))

    # Index the old nets by value, skipping values that carry little information
    for net in list(before.driver):
        before.value(net)
    floor = args.width // 64
    known = {}
    for net, value in before.values.items():
        if net.startswith("1'b"):
            continue
        ones = bin(value).count("1")
        if floor <= ones <= args.width - floor:
            known.setdefault(value, net)

    # Copy each changed cone, stopping at nets that the old netlist already has
    created = {}
    nets = {}
    commands = []
    reused = set()

    # Outputs of sequential cells, by net
    state_outputs = {}
    for name, (cell, pins) in after.state.items():
        for pin, (direction, _) in library[cell].items():
            if direction == "output":
                for bit in pins.get(pin, []):
                    state_outputs[bit] = (name, pin)
    flop_outputs = {}

    def need(net):
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1"):
            nets[net] = net
            return net
        if net in after.aliases:
            nets[net] = need(after.aliases[net])
            return nets[net]
        value = after.value(net)
        if value in known and net not in marked:
            nets[net] = known[value]
            reused.add(known[value])
            return nets[net]
        if net in state_outputs:
            name, pin = state_outputs[net]
            if name in before.state:
                nets[net] = old.instances[name][1][pin][0]
                return nets[net]
            wire = "%sq%d" % (args.prefix, len(flop_outputs))
            flop_outputs[(name, pin)] = wire
            nets[net] = wire
            return wire
        if net not in after.driver:
            nets[net] = net
            return net
        name, pin = after.driver[net]
        cell, pins = new.instances[name]
        instance = "%s%d" % (args.prefix, len(created))
        created[name] = instance
        outputs = []
        for output_pin, bits in sorted(pins.items()):
            if library[cell][output_pin][0] == "output" and bits:
                wire = "%sn%d" % (args.prefix, len(nets))
                nets[bits[0]] = wire
                outputs.append((output_pin, wire))
        connections = []
        for input_pin, bits in pins.items():
            direction = library[cell][input_pin][0]
            if direction == "input":
                connections.append((input_pin, need(bits[0])))
        commands.append((instance, cell, outputs, connections))
        return nets[net]

    registers = []
    for name, kind in changed:
        cell, pins = new.instances[name]
        data = need(pins["D"][0])
        clock = pins["CLK"][0]
        if clock in state_outputs:
            gate, gate_pin = state_outputs[clock]
            if gate not in before.state:
                raise SystemExit("eco_cones: the clock of %s comes from a new cell %s" % (name, gate))
            clock = old.instances[gate][1][gate_pin][0]
        elif clock not in new.ports:
            raise SystemExit("eco_cones: the clock of %s is neither a port nor a clock gate" % name)
        registers.append((name, kind, cell, data, clock))

    # Write the patch as database commands
    with open(args.tcl, "w") as handle:
        handle.write("# Functional ECO patch, written by scripts/eco_cones.py from\n")
        handle.write("# %s and %s\n" % (args.old, args.new))
        handle.write(PATCH_PROCS)
        wires = set(flop_outputs.values())
        for instance, cell, driven, connections in commands:
            wires.update(wire for _, wire in driven)
        for wire in sorted(wires):
            handle.write("eco_new_net %s\n" % wire)
        for instance, cell, driven, connections in commands:
            handle.write("eco_cell %s %s {%s} {%s}\n" % (
                instance, cell,
                " ".join("%s %s" % (p, w) for p, w in driven),
                " ".join("%s %s" % (p, "{%s}" % n) for p, n in connections)))
        for name, kind, cell, data, clock in registers:
            if kind == "new":
                outputs_of = {pin: wire for (flop, pin), wire in flop_outputs.items() if flop == name}
                handle.write("eco_flop {%s} %s {%s} {%s} {%s}\n" % (
                    db_name(name), cell, data, clock, outputs_of.get("QN", "")))
            else:
                handle.write("eco_reconnect {%s} {%s}\n" % (db_name(name), data))
        handle.write("eco_sweep\n")
    with open(args.report, "w") as handle:
        handle.write("registers new or changed: %d\n" % len(changed))
        for name, kind in changed:
            handle.write("  %s %s\n" % (kind, name))
        handle.write("outputs changed: %d\n" % len(outputs))
        for bit in outputs:
            handle.write("  %s\n" % bit)
        handle.write("cells created: %d\n" % len(created))
        handle.write("old nets reused: %d\n" % len(reused))
    print("eco_cones: %d cells to create, %d old nets reused, patch in %s" % (len(created), len(reused), args.tcl))
    if outputs:
        print("eco_cones: changed outputs are not handled: %s" % " ".join(outputs[:8]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
