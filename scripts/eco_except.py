#!/usr/bin/env python3
"""Removed cells of an ECO against the except list of its frozen table"""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--log", required=True, help="log of the patch step, with its 'eco: removed' lines")
    parser.add_argument("--write", action="store_true", help="rewrite the list of removed cells in the configuration")
    args = parser.parse_args()

    with open(args.log) as handle:
        removed = sorted(match.group(1) for match in re.finditer(r"^eco: removed (\S+) \S+$", handle.read(), re.M))
    if not removed:
        print("eco_except: FAIL, the patch log names no removed cell")
        return 1

    with open(args.config) as handle:
        text = handle.read()
    begin = "# Removed cells, written by scripts/eco_except.py from the patch log\n"
    end = "# End of the removed cells\n"
    if begin not in text or end not in text:
        print("eco_except: FAIL, %s has no block of removed cells" % args.config)
        return 1
    if args.write:
        body = "".join('  "%s",\n' % name for name in removed)
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        with open(args.config, "w") as handle:
            handle.write(head + begin + body + end + tail)
        print("eco_except: wrote %d removed cells into %s" % (len(removed), args.config))
        return 0

    with open(args.config, "rb") as handle:
        listed = tomllib.load(handle)["frozen"]["except"]
    block = text.split(begin)[1].split(end)[0]
    committed = sorted(re.findall(r'"([^"]+)"', block))
    missing = sorted(set(removed) - set(committed))
    extra = sorted(set(committed) - set(removed))
    lost = sorted(set(committed) - set(listed))
    for what, names in (("removed but not listed", missing), ("listed but not removed", extra),
                        ("in the block but not in frozen.except", lost)):
        if names:
            print("eco_except: FAIL, %d cells %s, first %s" % (len(names), what, " ".join(names[:5])))
    if missing or extra or lost:
        return 1
    print("eco_except: PASS, the %d removed cells are listed" % len(removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
