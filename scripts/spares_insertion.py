#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_insertion import CORNERS, Unusable, print_corner, read_figures  # noqa: E402

GROUPS = {"registers": "every register", "port_registers": "port registers"}


def main():
    parser = argparse.ArgumentParser(
        description="Hold a layout's mean core_clk arrival, at every register and at the port registers, to a reference layout's.")
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "SS", "FF"), required=True)
    parser.add_argument("--layout", nargs=3, metavar=("NAME", "SS", "FF"), required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference of a mean, ps")
    args = parser.parse_args()

    names = [args.reference[0], args.layout[0]]
    figures = {}
    problems = []
    for name, files in ((args.reference[0], args.reference[1:]), (args.layout[0], args.layout[1:])):
        for corner, path in zip(CORNERS, files):
            try:
                figures[name, corner] = read_figures(path, corner)
            except Unusable as error:
                problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"insertion: cannot measure, {problem}")
        print("insertion: FAIL")
        return 2

    print(f"core_clk insertion delay, limit {args.limit:g} ps on the difference of each mean")
    for name in names:
        print(f"{name}: {figures[name, 'SS']['layout']}")

    over = []
    for corner in CORNERS:
        print_corner(corner, names, [figures[name, corner] for name in names])
        for key, title in GROUPS.items():
            reference = figures[names[0], corner]["groups"][key]["mean"]
            layout = figures[names[1], corner]["groups"][key]["mean"]
            difference = layout - reference
            verdict = "within" if abs(difference) <= args.limit else "over"
            print(f"insertion {corner}, {title}: mean {layout:.1f} ps against {reference:.1f} ps, "
                  f"difference {difference:+.1f} ps, {verdict} the limit of {args.limit:g} ps")
            if verdict == "over":
                over.append(f"{corner} {title}")
        ports = figures[names[1], corner]["groups"]["port_registers"]
        print(f"port-register spread {corner}: {ports['max'] - ports['min']:.1f} ps")

    print("")
    if over:
        print(f"insertion: FAIL, {', '.join(over)}")
        return 1
    print("insertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
