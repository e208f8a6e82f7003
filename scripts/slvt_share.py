#!/usr/bin/env python3
"""SLVT share of the placed cells"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) > 2:
                master = words[2]
                if PHYSICAL.match(master):
                    continue
                match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
                counts[match.group(1) if match else "other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/pnr/placed.def")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    print(f"reading {options.layout}", flush=True)
    counts = count_cells(options.layout)
    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        print("slvt_share: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; other instances {counts['other']}")
    print(f"slvt_share: {share:.1f} % SLVT, limit {options.limit:.0f} %")
    return 0 if share <= options.limit else 1


if __name__ == "__main__":
    sys.exit(main())
