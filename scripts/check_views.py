#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import sys

# Ports that need no arc in the timing models, whatever the constraints give them
EXCEPTED = {
    "clk_rd": ("clock", "read clock, the reference of every read-domain arc"),
    "HCLK": ("clock", "fabric clock, the reference of every fabric arc"),
    "rst_rd_n": ("reset", "asynchronous, bounded by set_max_delay into its synchronizer instead of a budget"),
    "HRESETn": ("reset", "asynchronous, bounded by set_max_delay into its synchronizer instead of a budget"),
    "scan_en": ("case", "held at 0 by case analysis, so no functional path starts there"),
    "test_mode": ("case", "held at 0 by case analysis, so no functional path starts there"),
}

# Inputs that no logic reads, so the models rightly carry no arc for them. The
# check still demands that the routed netlist leaves each one unconnected.
UNREAD = {
    "HTRANS[0]": "tells SEQ from NONSEQ and BUSY from IDLE, which this slave answers alike",
    **{f"HWDATA[{bit}]": "write data outside every register field" for bit in (20, 21, 22, 23, 28, 29, 30, 31)},
}

SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
SHOWN = 5


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise ViewError(f"{path}: empty")
    return text


def first(items):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:SHOWN])
    if len(items) > SHOWN:
        shown += f" and {len(items) - SHOWN} more"
    return shown


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_shape(bits, where):
    """Group bit names into {base: (msb, lsb) or None}."""
    shapes = {}
    indices = {}
    for name in bits:
        base, index = split_bit(name)
        if index is None:
            if base in indices or base in shapes:
                raise ViewError(f"{where}: {base} is both a bus and a single port")
            shapes[base] = None
        else:
            if shapes.get(base, ()) is None:
                raise ViewError(f"{where}: {base} is both a bus and a single port")
            indices.setdefault(base, []).append(index)
            shapes[base] = ()
    for base, found in indices.items():
        if sorted(found) != list(range(min(found), max(found) + 1)) or len(set(found)) != len(found):
            raise ViewError(f"{where}: bus {base} has gaps or repeats in its bits")
        shapes[base] = (max(found), min(found))
    return shapes


# Liberty reader

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+|/)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        chunk = match.group()
        if kind in ("string", "word", "punct"):
            value = chunk[1:-1] if kind == "string" else chunk
            tokens.append((kind, value, line))
        line += chunk.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def peek(offset=0):
        if index + offset < len(tokens):
            return tokens[index + offset]
        return ("end", "", tokens[-1][2] if tokens else 1)

    def fail(message):
        raise ViewError(f"{path}:{peek()[2]}: {message}")

    def expect(value):
        nonlocal index
        if peek()[1] != value or peek()[0] == "string":
            fail(f"expected '{value}', found '{peek()[1]}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        args = []
        current = ""
        while peek()[1] != ")" or peek()[0] == "string":
            kind, value, _ = peek()
            if kind == "end" or (kind == "punct" and value in "{};"):
                fail(f"unclosed argument list at '{value}'")
            if kind == "punct" and value == ",":
                args.append(current)
                current = ""
            else:
                current += value
            index += 1
        expect(")")
        if current or args:
            args.append(current)
        return args

    def statements(group):
        nonlocal index
        while True:
            kind, value, line = peek()
            if kind == "punct" and value == "}":
                return
            if kind == "end":
                return
            if kind != "word":
                fail(f"expected an attribute or group name, found '{value}'")
            index += 1
            name = value
            if peek()[1] == ":" and peek()[0] == "punct":
                index += 1
                words = []
                while not (peek()[0] == "punct" and peek()[1] in ";}"):
                    if peek()[0] == "end" or (peek()[0] == "punct" and peek()[1] in "{("):
                        fail(f"attribute {name} has no end")
                    words.append(peek()[1])
                    index += 1
                if not words:
                    fail(f"attribute {name} has no value")
                if peek()[1] == ";":
                    index += 1
                group.attributes.setdefault(name, []).append(" ".join(words))
            elif peek()[1] == "(" and peek()[0] == "punct":
                args = arguments()
                if peek()[1] == "{" and peek()[0] == "punct":
                    index += 1
                    child = Group(name, args, line)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if peek()[1] == ";" and peek()[0] == "punct":
                        index += 1
                    group.attributes.setdefault(name, []).append(",".join(args))
            else:
                fail(f"'{name}' is neither an attribute nor a group")

    top = Group("file", [], 1)
    statements(top)
    if peek()[0] != "end":
        fail(f"unexpected '{peek()[1]}'")
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes:
        raise ViewError(f"{path}: expected exactly one library group")
    return libraries[0]


class LibertyCell:
    def __init__(self, path, cell_name):
        self.path = path
        self.name = os.path.basename(path)
        library = read_liberty(path)
        cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
        if len(cells) != 1:
            raise ViewError(f"{path}: no single cell {cell_name}")
        cell = cells[0]
        types = {}
        for group in library.children("type") + cell.children("type"):
            if len(group.args) != 1:
                raise ViewError(f"{path}:{group.line}: type group without a name")
            try:
                width = int(group.value("bit_width"))
                bit_from = int(group.value("bit_from"))
                bit_to = int(group.value("bit_to"))
            except (TypeError, ValueError):
                raise ViewError(f"{path}:{group.line}: type {group.args[0]} lacks bit_width, bit_from or bit_to")
            if abs(bit_from - bit_to) + 1 != width:
                raise ViewError(f"{path}:{group.line}: type {group.args[0]} is {width} bits wide from {bit_from} to {bit_to}")
            types[group.args[0]] = (bit_from, bit_to)

        self.directions = {}
        self.arcs = {}
        self.shapes = {}
        self.supplies = {group.args[0] for group in cell.children("pg_pin") if group.args}
        for pin in cell.children("pin"):
            self.add_pin(pin, pin.value("direction"), [])
        for bus in cell.children("bus"):
            if len(bus.args) != 1:
                raise ViewError(f"{path}:{bus.line}: bus group without a name")
            base = bus.args[0]
            bus_type = bus.value("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}:{bus.line}: bus {base} has unknown bus_type {bus_type}")
            bit_from, bit_to = types[bus_type]
            self.shapes[base] = (max(bit_from, bit_to), min(bit_from, bit_to))
            bits = {f"{base}[{index}]" for index in range(min(bit_from, bit_to), max(bit_from, bit_to) + 1)}
            shared = bus.children("timing")
            for pin in bus.children("pin"):
                for name in pin.args:
                    if name not in bits:
                        raise ViewError(f"{path}:{pin.line}: pin {name} lies outside bus {base}")
                    self.add_pin(pin, pin.value("direction", bus.value("direction")), shared, name)
            for name in sorted(bits - set(self.directions)):
                self.directions[name] = bus.value("direction")
                self.arcs[name] = [self.arc(timing) for timing in shared]
        for name, direction in self.directions.items():
            if direction not in ("input", "output", "inout"):
                raise ViewError(f"{path}: pin {name} has direction {direction}")
        for base, shape in bus_shape(self.directions, path).items():
            if shape is None:
                self.shapes[base] = None
            elif self.shapes.get(base) != shape:
                raise ViewError(f"{path}: bus {base} bits {shape} disagree with its type")

    def arc(self, timing):
        return (timing.value("timing_type", "combinational"), timing.value("related_pin", ""))

    def add_pin(self, pin, direction, shared, name=None):
        names = [name] if name else pin.args
        for pin_name in names:
            if pin_name in self.directions:
                raise ViewError(f"{self.path}:{pin.line}: pin {pin_name} appears twice")
            self.directions[pin_name] = direction
            self.arcs[pin_name] = [self.arc(timing) for timing in shared + pin.children("timing")]

    def ports(self):
        return {base: (self.direction_of(base, shape), shape) for base, shape in self.shapes.items()}

    def direction_of(self, base, shape):
        if shape is None:
            return self.directions[base]
        found = {self.directions[f"{base}[{index}]"] for index in range(shape[1], shape[0] + 1)}
        return found.pop() if len(found) == 1 else "mixed"


# LEF reader

class Lef:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.macro = None
        self.size = None
        self.pins = {}
        words = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', line.split("#", 1)[0]):
                words.append((word, number))
        self.words = words
        self.index = 0
        self.parse()

    def fail(self, message):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 1
        raise ViewError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else ""

    def next(self):
        if self.index >= len(self.words):
            self.fail("unexpected end of file")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"'{word}' is no number")

    def parse(self):
        while self.index < len(self.words):
            keyword = self.next()
            if keyword == "UNITS":
                while self.peek() != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                        self.units = int(self.number(words[2]))
                self.next()
                if self.next() != "UNITS":
                    self.fail("UNITS closed by another name")
            elif keyword == "MACRO":
                if self.macro:
                    self.fail("more than one MACRO")
                self.macro = self.next()
                self.parse_macro()
            elif keyword == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a block")
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            else:
                self.fail(f"unexpected '{keyword}' at top level")
        if not self.macro:
            raise ViewError(f"{self.path}: no MACRO")
        if not self.size:
            raise ViewError(f"{self.path}: MACRO {self.macro} has no SIZE")

    def parse_macro(self):
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != self.macro:
                    self.fail(f"MACRO {self.macro} closed by another name")
                return
            if keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not 'w BY h'")
                self.size = (self.number(words[0]), self.number(words[2]))
            elif keyword == "PIN":
                self.parse_pin(self.next())
            elif keyword == "OBS":
                while self.peek() != "END":
                    self.statement()
                self.next()
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"):
                self.statement()
            else:
                self.fail(f"unexpected '{keyword}' in MACRO {self.macro}")

    def parse_pin(self, name):
        if name in self.pins:
            self.fail(f"PIN {name} appears twice")
        pin = {"direction": None, "use": "SIGNAL", "rects": []}
        while True:
            keyword = self.next()
            if keyword == "END":
                if self.next() != name:
                    self.fail(f"PIN {name} closed by another name")
                break
            if keyword == "DIRECTION":
                words = self.statement()
                if not words or words[0] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                    self.fail(f"PIN {name} has direction {' '.join(words)}")
                pin["direction"] = words[0].lower()
            elif keyword == "USE":
                pin["use"] = (self.statement() or ["?"])[0]
            elif keyword == "PORT":
                self.parse_port(name, pin["rects"])
            elif keyword.startswith("ANTENNA") or keyword in (
                    "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"):
                self.statement()
            else:
                self.fail(f"unexpected '{keyword}' in PIN {name}")
        if pin["direction"] is None:
            self.fail(f"PIN {name} has no DIRECTION")
        if not pin["rects"]:
            self.fail(f"PIN {name} has no shape")
        self.pins[name] = pin

    def parse_port(self, name, rects):
        while True:
            keyword = self.next()
            if keyword == "END":
                return
            words = self.statement()
            if keyword in ("LAYER", "CLASS", "WIDTH"):
                continue
            if words[:1] == ["MASK"]:
                words = words[2:]
            if keyword == "RECT" and len(words) == 4:
                x1, y1, x2, y2 = (self.number(word) for word in words)
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "POLYGON" and len(words) >= 6 and len(words) % 2 == 0:
                xs = [self.number(word) for word in words[0::2]]
                ys = [self.number(word) for word in words[1::2]]
                rects.append((min(xs), min(ys), max(xs), max(ys)))
            else:
                self.fail(f"cannot read '{keyword} {' '.join(words)}' in PIN {name}")

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def ports(self):
        pins = self.signal_pins()
        shapes = bus_shape(pins, self.path)
        ports = {}
        for base, shape in shapes.items():
            if shape is None:
                ports[base] = (pins[base]["direction"], None)
                continue
            found = {pins[f"{base}[{index}]"]["direction"] for index in range(shape[1], shape[0] + 1)}
            ports[base] = (found.pop() if len(found) == 1 else "mixed", shape)
        return ports


# Verilog reader, for the top module's ports

def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\(", text, re.DOTALL)
    if not header:
        raise ViewError(f"{path}: no module {top}")
    line = text.count("\n", 0, header.start()) + 1
    close = text.find(")", header.end())
    end = re.compile(r"\bendmodule\b").search(text, header.end())
    if close < 0 or not end or close > end.start():
        raise ViewError(f"{path}:{line}: module {top} has no port list")
    listed = [name.strip() for name in text[header.end():close].split(",") if name.strip()]
    ports = {}
    pattern = re.compile(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)", re.DOTALL)
    identifier = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
    if any(re.match(r"(input|output|inout)\b", name) for name in listed):
        raise ViewError(f"{path}:{line}: port declarations in the module header are not read here")
    body = text[close + 1:end.start()]
    if not body.lstrip().startswith(";"):
        raise ViewError(f"{path}:{line}: module {top} header does not end in ';'")
    statements = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not re.match(r"(input|output|inout)\b", statement):
            statements.append(statement)
            continue
        match = pattern.fullmatch(statement)
        names = [name.strip() for name in match.group(4).split(",")] if match else []
        if not names or not all(identifier.fullmatch(name) for name in names):
            raise ViewError(f"{path}: cannot read declaration '{statement[:60]}'")
        shape = (int(match.group(2)), int(match.group(3))) if match.group(2) is not None else None
        for name in names:
            if name in ports:
                raise ViewError(f"{path}: port {name} declared twice")
            ports[name] = (match.group(1), shape)
    if sorted(listed) != sorted(ports):
        odd = sorted(set(listed) ^ set(ports))
        raise ViewError(f"{path}: port list and declarations differ in {first(odd)}")
    return ports, connected_bits(statements, ports)


def connected_bits(statements, ports):
    reference = re.compile(r"\\\S+|(?<![\w$.])([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?")
    connected = set()
    for statement in statements:
        if re.match(r"(wire|reg|logic|supply0|supply1|tri)\b", statement):
            continue
        for match in reference.finditer(statement):
            base = match.group(1)
            if base not in ports:
                continue
            shape = ports[base][1]
            if shape is None:
                connected.add(base)
            elif match.group(2) is None:
                connected.update(f"{base}[{index}]" for index in range(min(shape), max(shape) + 1))
            else:
                low, high = sorted((int(match.group(2)), int(match.group(3) or match.group(2))))
                connected.update(f"{base}[{index}]" for index in range(low, high + 1))
    return connected


def port_bits(ports):
    bits = {}
    for base, (direction, shape) in ports.items():
        if shape is None:
            bits[base] = direction
        else:
            for index in range(min(shape), max(shape) + 1):
                bits[f"{base}[{index}]"] = direction
    return bits


# SDC reader, for the port budgets

TCL_WORD = re.compile(r"\S+")


def tcl_commands(text, path):
    command = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not command:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line + "\n"
        depth = command.count("{") + command.count("[") - command.count("}") - command.count("]")
        if depth < 0:
            raise ViewError(f"{path}:{start}: unbalanced braces")
        if depth == 0:
            yield start, command.strip()
            command = ""
    if command:
        raise ViewError(f"{path}:{start}: unclosed braces")


def tcl_words(command, path, line):
    words = []
    position = 0
    while position < len(command):
        if command[position].isspace():
            position += 1
            continue
        expand = command.startswith("{*}", position)
        if expand:
            position += 3
        opening = command[position]
        if opening in "{[":
            closing = "}" if opening == "{" else "]"
            depth = 0
            for end in range(position, len(command)):
                depth += command[end] == opening
                depth -= command[end] == closing
                if depth == 0:
                    break
            if depth:
                raise ViewError(f"{path}:{line}: unclosed '{opening}'")
            kind = "literal" if opening == "{" else "command"
            words.append((kind, command[position + 1:end], expand))
            position = end + 1
        elif opening == '"':
            end = command.find('"', position + 1)
            if end < 0:
                raise ViewError(f"{path}:{line}: unclosed quote")
            words.append(("literal", command[position + 1:end], expand))
            position = end + 1
        else:
            match = TCL_WORD.match(command, position)
            text = match.group()
            kind = "variable" if text.startswith("$") else "literal"
            words.append((kind, text.lstrip("$") if kind == "variable" else text, expand))
            position = match.end()
    return words


class Budgets:
    def __init__(self, path, port_directions):
        self.path = path
        self.ports = port_directions
        self.variables = {}
        self.clocks = {}
        self.inputs = {}
        self.outputs = {}
        self.cased = set()
        self.bounded = set()
        self.read(path)
        if not self.inputs and not self.outputs:
            raise ViewError(f"{path}: no set_input_delay or set_output_delay")

    # Follow a project file that the constraints source, by its path from the
    # project root; the sign-off helper, by an absolute path, is passed over
    def read(self, path):
        outer, self.path = self.path, path
        for line, command in tcl_commands(read_text(path), path):
            words = tcl_words(command, path, line)
            if words[0][1] == "source" and len(words) == 2 and words[1][0] == "literal" \
                    and not os.path.isabs(words[1][1]):
                self.read(words[1][1])
            else:
                self.run(command, line)
        self.path = outer

    def match(self, pattern, line):
        if pattern in self.ports:
            return [pattern]
        expression = re.compile("".join(".*" if part == "*" else "." if part == "?" else re.escape(part)
                                        for part in re.split(r"([*?])", pattern)))
        found = [name for name in self.ports if expression.fullmatch(name) or split_bit(name)[0] == pattern]
        if not found:
            raise ViewError(f"{self.path}:{line}: {pattern} names no port")
        return found

    def evaluate(self, word, line):
        kind, text, _ = word
        if kind == "variable":
            if text not in self.variables:
                raise ViewError(f"{self.path}:{line}: ${text} is not set")
            return self.variables[text]
        if kind == "literal":
            return text
        words = tcl_words(text, self.path, line)
        name = words[0][1] if words else ""
        args = [self.evaluate(inner, line) for inner in words[1:]]
        if name == "get_ports":
            if not args or not all(isinstance(arg, str) for arg in args):
                raise ViewError(f"{self.path}:{line}: cannot read [{text}]")
            patterns = [pattern for arg in args for pattern in arg.split()]
            return ("ports", [port for pattern in patterns for port in self.match(pattern, line)])
        if name == "all_inputs":
            return ("ports", [port for port, direction in self.ports.items() if direction in ("input", "inout")])
        if name == "all_outputs":
            return ("ports", [port for port, direction in self.ports.items() if direction in ("output", "inout")])
        if name in ("at_mean_arrival", "get_clocks") and len(args) == 1 and isinstance(args[0], str):
            return ["-clock", args[0]] if name == "at_mean_arrival" else args[0]
        return ("other", text)

    def run(self, command, line):
        words = tcl_words(command, self.path, line)
        name = words[0][1]
        if name == "set" and len(words) == 3:
            self.variables[words[1][1]] = self.evaluate(words[2], line)
            return
        if name not in ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis", "set_max_delay"):
            return
        args = []
        for word in words[1:]:
            value = self.evaluate(word, line)
            if word[2]:
                if not isinstance(value, list):
                    raise ViewError(f"{self.path}:{line}: cannot expand {word[1]}")
                args.extend(value)
            else:
                args.append(value)
        options = {}
        positional = []
        takes_value = {"-name", "-period", "-waveform", "-clock", "-reference_pin", "-from", "-to", "-through"}
        position = 0
        while position < len(args):
            arg = args[position]
            if isinstance(arg, str) and arg.startswith("-") and not re.fullmatch(r"-?[\d.]+(e-?\d+)?", arg):
                if arg in takes_value:
                    if position + 1 >= len(args):
                        raise ViewError(f"{self.path}:{line}: {arg} without a value")
                    options[arg] = args[position + 1]
                    position += 2
                    continue
                options[arg] = True
            else:
                positional.append(arg)
            position += 1
        ports = [arg[1] for arg in positional if isinstance(arg, tuple) and arg[0] == "ports"]
        if name == "create_clock":
            if "-name" in options and len(ports) == 1 and len(ports[0]) == 1:
                self.clocks[options["-name"]] = ports[0][0]
        elif name == "set_case_analysis":
            for group in ports:
                self.cased.update(group)
        elif name == "set_max_delay":
            source = options.get("-from")
            if isinstance(source, tuple) and source[0] == "ports":
                self.bounded.update(source[1])
        else:
            clock = options.get("-clock")
            if not isinstance(clock, str) or len(ports) != 1 or len(positional) != 2:
                raise ViewError(f"{self.path}:{line}: cannot read {name} '{command[:60]}'")
            budgets = self.inputs if name == "set_input_delay" else self.outputs
            for port in ports[0]:
                budgets.setdefault(port, set()).add(clock)

    def clock_port(self, clock):
        if clock not in self.clocks:
            raise ViewError(f"{self.path}: clock {clock} is not created")
        return self.clocks[clock]


# Hand-off SDC reader, for what a file needs from outside its folder

# Object queries and options whose words are design or library names, which
# may hold a slash without being a file
QUERIES = {"get_pins", "get_cells", "get_nets", "get_ports", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
           "all_inputs", "all_outputs", "all_registers", "all_clocks", "all_fanin", "all_fanout"}
NAMING = {"-lib_cell", "-library", "-pin", "-from_pin", "-to_pin", "-name", "-clock", "-master_clock", "-source",
          "-reference_pin", "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
          "-rise_through", "-fall_through"}
# Procedures of the sign-off helper, which the chip team does not have
HELPER = {"at_mean_arrival", "mean_clock_arrival"}
SOURCE = re.compile(r"(?:^|[\s;{\[])source(?=\s)")


class Outside:
    def __init__(self, path, folder):
        self.path = path
        self.name = os.path.basename(path)
        self.folder = folder
        self.root = os.path.realpath(folder)
        self.problems = []
        self.commands = 0
        if os.path.realpath(os.path.dirname(os.path.abspath(path))) != self.root:
            self.problems.append(f"{path} lies outside the hand-off folder {folder}")
        for line, command in tcl_commands(read_text(path), path):
            self.commands += 1
            self.scan(command, line)

    def scan(self, command, line):
        if SOURCE.search(command):
            self.problems.append(f"{self.name}:{line}: sources a file ('{command[:60]}')")
            return
        self.words(tcl_words(command, self.path, line), line)

    def words(self, words, line):
        if not words:
            return
        command = words[0][1]
        if command in HELPER:
            self.problems.append(f"{self.name}:{line}: calls {command}, which only the sign-off helper defines")
        if command in QUERIES:
            return
        naming = False
        for kind, text, _ in words:
            if kind == "command":
                self.words(tcl_words(text, self.path, line), line)
            elif kind == "variable":
                self.file(f"${text}", line)
            elif not naming:
                for item in text.split():
                    self.file(item, line)
            naming = kind == "literal" and text in NAMING

    def file(self, word, line):
        if word.startswith(("/", "~")):
            self.problems.append(f"{self.name}:{line}: names {word}, an absolute path")
        elif "/" in word:
            target = os.path.realpath(os.path.join(self.root, word))
            if os.path.commonpath([target, self.root]) != self.root or not os.path.isfile(target):
                self.problems.append(f"{self.name}:{line}: names {word}, which is not in {self.folder}")


# Checks

def read_edge_list(path):
    text = read_text(path)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    match = re.fullmatch(r"#\s*(North|South|East|West)\s+edge,\s*(north|south|east|west)\s+to\s+(north|south|east|west)",
                         lines[0], re.IGNORECASE)
    if not match:
        raise ViewError(f"{path}:1: header does not read '# <Edge> edge, <side> to <side>'")
    edge, start, finish = (word.lower() for word in match.groups())
    along = {"west": "y", "east": "y", "north": "x", "south": "x"}[edge]
    if {start, finish} != ({"north", "south"} if along == "y" else {"east", "west"}):
        raise ViewError(f"{path}:1: {start} to {finish} does not run along the {edge} edge")
    descending = start in ("north", "east")
    order = f"{start} to {finish}"
    names = [line for line in lines[1:] if not line.startswith("#")]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise ViewError(f"{path}: repeats {first(repeated)}")
    return edge, along, descending, order, names


def pin_edge(rects, width, height, grain):
    low_x = min(rect[0] for rect in rects)
    low_y = min(rect[1] for rect in rects)
    high_x = max(rect[2] for rect in rects)
    high_y = max(rect[3] for rect in rects)
    edges = []
    if abs(low_x) < grain:
        edges.append("west")
    if abs(high_x - width) < grain:
        edges.append("east")
    if abs(low_y) < grain:
        edges.append("south")
    if abs(high_y - height) < grain:
        edges.append("north")
    centre = {"x": (low_x + high_x) / 2, "y": (low_y + high_y) / 2}
    return edges, centre


def check_ports(lef, ports, name):
    reference = lef.ports()
    problems = []
    for base in sorted(set(reference) | set(ports)):
        if base not in ports:
            problems.append(f"{base} missing")
        elif base not in reference:
            problems.append(f"{base} not in the LEF")
        else:
            (lef_direction, lef_shape), (direction, shape) = reference[base], ports[base]
            if lef_direction != direction:
                problems.append(f"{base} {direction} against {lef_direction} in the LEF")
            width = abs(shape[0] - shape[1]) + 1 if shape else 0
            lef_width = abs(lef_shape[0] - lef_shape[1]) + 1 if lef_shape else 0
            if width != lef_width or (shape and min(shape) != min(lef_shape)):
                problems.append(f"{base} {shape} against {lef_shape} in the LEF")
    buses = sum(1 for direction, shape in reference.values() if shape)
    return problems, f"{len(reference)} ports ({buses} buses) alike in the LEF and {name}"


def check_supplies(lef, liberty):
    lef_supplies = {name for name, pin in lef.pins.items() if pin["use"] in ("POWER", "GROUND")}
    odd = sorted(lef_supplies ^ liberty.supplies)
    return [f"{name} in one view only" for name in odd], f"supplies {first(sorted(lef_supplies))} in the LEF and {liberty.name}"


def check_edge(lef, path):
    edge, along, descending, order, names = read_edge_list(path)
    width, height = lef.size
    grain = 0.5 / (lef.units or 1000)
    pins = lef.signal_pins()
    problems = []
    placed = []
    for name in names:
        if name not in pins:
            problems.append(f"{name} not in the LEF")
            continue
        edges, centre = pin_edge(pins[name]["rects"], width, height, grain)
        if edges != [edge]:
            problems.append(f"{name} on {'/'.join(edges) or 'no'} edge")
            continue
        placed.append((centre[along], name))
    ordered = [name for _, name in sorted(placed, key=lambda item: item[0], reverse=descending)]
    listed = [name for _, name in placed]
    for index, (expected, found) in enumerate(zip(listed, ordered)):
        if expected != found:
            problems.append(f"position {index + 1} holds {found}, the list has {expected}")
            break
    positions = [position for position, _ in placed]
    if len(set(round(position / grain) for position in positions)) != len(positions):
        problems.append("two pins share a position")
    return problems, f"{len(names)} pins on the {edge} edge, {order} as listed"


def check_listed(lef, paths):
    listed = []
    for path in paths:
        listed += read_edge_list(path)[-1]
    pins = set(lef.signal_pins())
    problems = [f"{name} on no list" for name in sorted(pins - set(listed))]
    problems += [f"{name} on two lists" for name in sorted({name for name in listed if listed.count(name) > 1})]
    return problems, f"every one of {len(pins)} signal pins on exactly one edge list"


def check_die(lef, path):
    width, height = lef.size
    if path.endswith(".def"):
        if not os.path.isfile(path) or not os.path.getsize(path):
            raise ViewError(f"{path}: missing or empty")
        units = None
        die = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = re.findall(r"-?\d+", line)
                    if len(values) != 4:
                        raise ViewError(f"{path}:{number}: DIEAREA is not a rectangle")
                    x1, y1, x2, y2 = (int(value) for value in values)
                    die = ((x2 - x1) / units, (y2 - y1) / units) if units else None
                    break
                elif words[:1] == ["COMPONENTS"]:
                    break
        if not die:
            raise ViewError(f"{path}: no UNITS and DIEAREA ahead of the components")
    else:
        match = re.search(r"^\s*(?:export\s+)?DIE_AREA\s*\??=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$",
                          read_text(path), re.MULTILINE)
        if not match:
            raise ViewError(f"{path}: no DIE_AREA")
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        die = (x2 - x1, y2 - y1)
    problems = []
    if round(width * 1000) != round(die[0] * 1000) or round(height * 1000) != round(die[1] * 1000):
        problems.append(f"SIZE {width:g} BY {height:g} against a die of {die[0]:g} by {die[1]:g}")
    return problems, f"SIZE {width:g} BY {height:g} equals the die in {os.path.basename(path)}"


def check_budgets(budgets, ports, connected):
    problems = []
    for name in UNREAD:
        if name not in ports:
            problems.append(f"unread {name} is no port")
        elif name in connected:
            problems.append(f"unread {name} is connected in the netlist")
    for name, (kind, _) in EXCEPTED.items():
        if name not in ports:
            problems.append(f"exception {name} is no port")
        elif kind == "clock" and name not in budgets.clocks.values():
            problems.append(f"exception {name} is no clock")
        elif kind == "case" and name not in budgets.cased:
            problems.append(f"exception {name} has no case analysis")
        elif kind == "reset" and name not in budgets.bounded:
            problems.append(f"exception {name} has no set_max_delay")
    for clock in set().union(*budgets.inputs.values(), *budgets.outputs.values()):
        if clock not in budgets.clocks:
            problems.append(f"clock {clock} is not created")
    unconstrained = [port for port in ports
                     if port not in budgets.inputs and port not in budgets.outputs and port not in EXCEPTED]
    problems += [f"{port} has neither a budget nor an exception" for port in unconstrained]
    for port in budgets.inputs:
        if ports[port] == "output":
            problems.append(f"output {port} has an input delay")
    for port in budgets.outputs:
        if ports[port] == "input":
            problems.append(f"input {port} has an output delay")
    inputs = [port for port in budgets.inputs if port not in EXCEPTED]
    outputs = [port for port in budgets.outputs if port not in EXCEPTED]
    skipped = sorted((set(budgets.inputs) | set(budgets.outputs)) & (set(EXCEPTED) | set(UNREAD)))
    note = f", {len(skipped)} of them unread or excepted" if skipped else ""
    return problems, f"{len(inputs)} inputs and {len(outputs)} outputs with a budget in {os.path.basename(budgets.path)}{note}"


def check_arcs(liberty, budgets):
    problems = []
    counted = 0
    for port, clocks in sorted(budgets.inputs.items()):
        if port in EXCEPTED or port in UNREAD:
            continue
        references = {budgets.clock_port(clock) for clock in clocks}
        arcs = liberty.arcs.get(port)
        if arcs is None:
            problems.append(f"{port} missing")
            continue
        for kinds, label in ((SETUP_TYPES, "setup"), (HOLD_TYPES, "hold")):
            if not any(kind in kinds and related in references for kind, related in arcs):
                problems.append(f"{port} no {label} to {'/'.join(sorted(references))}")
        counted += 1
    for port, clocks in sorted(budgets.outputs.items()):
        if port in EXCEPTED:
            continue
        references = {budgets.clock_port(clock) for clock in clocks}
        arcs = liberty.arcs.get(port)
        if arcs is None:
            problems.append(f"{port} missing")
            continue
        if not any(kind in EDGE_TYPES and related in references for kind, related in arcs):
            problems.append(f"{port} no clock-to-output from {'/'.join(sorted(references))}")
        counted += 1
    return problems, f"{counted} budgeted ports with their setup, hold or clock-to-output arcs in {liberty.name}"


def check_outside(sdc):
    summary = f"{sdc.commands} commands in {sdc.name}, none that sources or names a file outside {sdc.folder}"
    return sdc.problems, summary


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--outline")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--handoff-sdc", nargs="+", required=True)
    parser.add_argument("--top", default="itic")
    args = parser.parse_args()
    if not args.def_path and not args.outline:
        parser.error("give --def, --outline or both")

    results = []

    def report(label, check, *inputs):
        try:
            missing = [item for item in inputs if isinstance(item, ViewError)]
            if missing:
                raise missing[0]
            problems, summary = check(*inputs)
        except ViewError as error:
            problems, summary = [str(error)], ""
        except (OSError, UnicodeError, ValueError, IndexError, KeyError) as error:
            problems, summary = [f"{type(error).__name__} {error}"], ""
        if problems:
            print(f"views: FAIL {label}: {first(problems)}", flush=True)
        else:
            print(f"views: PASS {label}: {summary}", flush=True)
        results.append(not problems)

    def load(reader, *inputs):
        try:
            return reader(*inputs)
        except ViewError as error:
            return error
        except (OSError, UnicodeError, ValueError, IndexError, KeyError) as error:
            return ViewError(f"{inputs[0]}: {type(error).__name__} {error}")

    lef = load(Lef, args.lef)
    libraries = [load(LibertyCell, path, args.top) for path in args.lib]
    netlist = load(read_netlist, args.netlist, args.top)

    def lef_macro(lef):
        problems = [] if lef.macro == args.top else [f"MACRO {lef.macro}, not {args.top}"]
        return problems, f"MACRO {lef.macro} read, {len(lef.pins)} pins"

    report(f"lef {os.path.basename(args.lef)}", lef_macro, lef)
    for path, liberty in zip(args.lib, libraries):
        report(f"ports {os.path.basename(path)}",
               lambda lef, liberty: check_ports(lef, liberty.ports(), liberty.name), lef, liberty)
        report(f"supplies {os.path.basename(path)}", check_supplies, lef, liberty)
    report(f"ports {os.path.basename(args.netlist)}",
           lambda lef, netlist: check_ports(lef, netlist[0], os.path.basename(args.netlist)), lef, netlist)

    for path in args.pins:
        report(f"pins {os.path.basename(path)}", check_edge, lef, path)
    report("pins listed", check_listed, lef, args.pins)

    for path in filter(None, (args.def_path, args.outline)):
        report(f"size {os.path.basename(path)}", check_die, lef, path)

    if isinstance(netlist, ViewError):
        directions = connected = budgets = netlist
    else:
        directions, connected = port_bits(netlist[0]), netlist[1]
        budgets = load(Budgets, args.sdc, directions)
    report(f"budgets {os.path.basename(args.sdc)}", check_budgets, budgets, directions, connected)
    for path, liberty in zip(args.lib, libraries):
        report(f"arcs {os.path.basename(path)}", check_arcs, liberty, budgets)
    for path in args.handoff_sdc:
        report(f"sdc {os.path.basename(path)}", check_outside, load(Outside, path, args.handoff))

    failed = results.count(False)
    print(f"views: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
