#!/usr/bin/env python3
"""Loop slacks"""

import argparse
import re
import sys

SIDES = ("u_up", "u_lo")
LOOPS = ("offset loop", "slip select", "phase loop", "accumulator loop")
LINE = re.compile(r"^timing: (u_up|u_lo) (offset loop|slip select|phase loop|accumulator loop) (.*)$")
SLACK = re.compile(r"^(-?[0-9.]+) ps \(([0-9]+) registers\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the flow's final report log")
    parser.add_argument("--min", type=float, default=0.0, help="least slack in ps")
    options = parser.parse_args()

    print(f"loops: reading {options.report}", flush=True)
    found = {}
    with open(options.report) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                found[(match.group(1), match.group(2))] = match.group(3)

    failed = 0
    for side in SIDES:
        for loop in LOOPS:
            text = found.get((side, loop))
            slack = SLACK.match(text) if text else None
            if not slack:
                print(f"loops: FAIL {side} {loop}: {text or 'not reported'}")
                failed += 1
                continue
            value = float(slack.group(1))
            verdict = "ok  " if value >= options.min else "FAIL"
            failed += value < options.min
            print(f"loops: {verdict} {side} {loop:17s} {value:7.1f} ps over {slack.group(2)} registers")

    print(f"loops: {'PASS' if not failed else 'FAIL'}, {failed} of {len(SIDES) * len(LOOPS)} missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
