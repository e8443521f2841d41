#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(text):
    flavours = collections.Counter()
    for match in CELL.finditer(text):
        if not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(
        description="Count the threshold flavours of the standard cells in a gate netlist and fail above the SLVT limit.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the cells")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        flavours = count(handle.read())
    total = sum(flavours.values())
    if total == 0:
        print(f"{args.netlist}: no standard cells found")
        return 1

    share = flavours["SL"] / total
    for flavour in ("SL", "L", "R", "SRAM"):
        print(f"{flavour:5s} {flavours[flavour]:8d}  {100 * flavours[flavour] / total:5.1f}%")
    print(f"cells {total:8d}")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"SLVT share {100 * share:.1f}% against {100 * args.limit:.0f}%: {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
