#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MACRO = "fakeram7_256x256"


def floorplan(def_path):
    units, die, macros = 1000.0, None, []
    place = re.compile(r"^\s*- (\S+) " + MACRO + r" \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
    size = re.compile(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = size.match(line)
            if found:
                die = [int(value) / units for value in found.groups()]
            found = place.match(line)
            if found:
                macros.append((found.group(1), int(found.group(2)) / units, int(found.group(3)) / units))
    if die is None or len(macros) != 16:
        sys.exit(f"{def_path}: no die area or not 16 macros ({len(macros)})")
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("log", help="the router's log, for its overflow by layer")
    parser.add_argument("def_path", help="the placed DEF")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(33.25, 84.0))
    args = parser.parse_args()

    die, macros = floorplan(args.def_path)
    width, height = args.macro_size
    rows = sorted({y for _, _, y in macros})
    south_top, north_bottom = rows[0] + height, rows[-1]
    west = [x for _, x, _ in macros if x < die[2] / 2]
    east = [x for _, x, _ in macros if x >= die[2] / 2]
    column = (max(west) + width, min(east))

    def region(x, y):
        if y < rows[0]:
            return "south band"
        if y > north_bottom + height:
            return "north band"
        if column[0] <= x <= column[1]:
            return "centre column"
        if south_top <= y <= north_bottom:
            return "middle channel"
        return "macro rows"

    text = open(args.report).read()
    markers = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"{args.report}: read {len(markers)} of {text.count('violation type:')} markers")
    edges = defaultdict(int)
    overflow = defaultdict(int)
    for capacity, usage, congestion, x0, y0, x1, y1 in markers:
        name = region((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        edges[name] += 1
        overflow[name] += int(congestion)

    log = open(args.log).read()
    first = re.search(r"Overflow of the first routes: (\d+) tracks on (\d+) gcell edges", log)
    table = re.search(r"Final congestion report:\n.*\n-+\n((?:M\d.*\n)+)-+\nTotal.*/\s*(\d+)\s*\n", log)
    if not first or not table:
        sys.exit(f"{args.log}: no first-route overflow or no congestion table")
    print(f"first routes: {first.group(2)} gcell edges short of {first.group(1)} tracks")
    print("after the first pass, by layer (edges):")
    for line in table.group(1).splitlines():
        fields = line.split()
        print(f"  {fields[0]:4} {fields[-1]:>6}")
    print(f"  all  {table.group(2):>6}")
    print(f"by region (centre column x {column[0]:.1f} to {column[1]:.1f} um, macro rows y {rows[0]:.1f} to "
          f"{north_bottom + height:.1f} um):")
    for name in ("south band", "macro rows", "middle channel", "centre column", "north band"):
        print(f"  {name:15} {edges[name]:6} edges  {overflow[name]:6} tracks over")
    if sum(edges.values()) != int(table.group(2)):
        print(f"note: {sum(edges.values())} markers against {table.group(2)} edges in the table")


if __name__ == "__main__":
    main()
