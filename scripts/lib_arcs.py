#!/usr/bin/env python3
"""Liberty arcs of two block views compared"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import read_liberty  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
NUMBER = re.compile(r"-?[0-9.]+(?:e-?[0-9]+)?")


def arcs(path, cell_name):
    library = read_liberty(path)
    cell = [cell for cell in library.children("cell") if cell.args == [cell_name]][0]
    found = {}

    def visit(pin_name, pin, shared):
        for timing in shared + pin.children("timing"):
            kind = timing.value("timing_type", "combinational")
            related = timing.value("related_pin", "")
            for table in TABLES:
                for group in timing.children(table):
                    values = [float(number) for value in group.attributes.get("values", [])
                              for text in (value if isinstance(value, list) else [value])
                              for number in NUMBER.findall(str(text))]
                    if values:
                        found[(pin_name, related, kind, table)] = max(values)

    for pin in cell.children("pin"):
        for name in pin.args:
            visit(name, pin, [])
    for bus in cell.children("bus"):
        shared = bus.children("timing")
        for pin in bus.children("pin"):
            for name in pin.args:
                visit(name, pin, shared)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--cell", default="itic")
    options = parser.parse_args()

    print(f"lib arcs: {options.old} against {options.new}", flush=True)
    old = arcs(options.old, options.cell)
    new = arcs(options.new, options.cell)
    if not old or not new:
        print("lib arcs: FAIL, no timing table read")
        return 1
    print(f"lib arcs: {len(old)} and {len(new)} tables, {len(set(old) ^ set(new))} in one view only")

    classes = {}
    for key in sorted(set(old) & set(new)):
        pin, related, kind, table = key
        group = "constraint" if "constraint" in table else "delay"
        change = new[key] - old[key]
        best = classes.get((group, kind, related))
        if best is None or abs(change) > abs(best[0]):
            classes[(group, kind, related)] = (change, pin, old[key], new[key])
    for (group, kind, related), (change, pin, before, after) in sorted(classes.items()):
        print(f"lib arcs: {group:10s} {kind:22s} from {related or '-':8s} largest change {change:+8.1f} ps"
              f" at {pin} ({before:.1f} to {after:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
