#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        # Drop the port from the module header
        header, count = re.subn(r"(\bmodule\s+\w+\s*\()([^;]*?)\);",
                                lambda m: m.group(1) + strip_name(m.group(2), port) + ");",
                                text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"strip_ports: no module header in {args.netlist}")
        text = header

        # Declare it as a wire instead of an output
        text, count = re.subn(rf"\boutput(\s*\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              lambda m: f"wire{m.group(1) or ''} {port};", text)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        print(f"strip_ports: {port} is now an internal wire")

    open(args.out, "w").write(text)


def strip_name(ports, name):
    names = [p.strip() for p in ports.split(",")]
    kept = [p for p in names if p and p != name]
    if len(kept) == len(names):
        sys.exit(f"strip_ports: {name} is not in the port list")
    return ",\n    ".join(kept)


if __name__ == "__main__":
    main()
