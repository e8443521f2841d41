#!/usr/bin/env python3
import argparse
import math
import sys

CORNERS = {"SS": "arrival_max_rise", "FF": "arrival_min_rise"}
CORNER_NAMES = {"SS": "SS late", "FF": "FF early"}
GROUPS = {
    "registers": "core_clk registers",
    "cube_inputs": "cube inputs",
    "candidate_inputs": "candidate inputs",
    "result_ready_input": "result ready input",
    "ready_outputs": "ready outputs",
    "result_outputs": "result outputs",
    "port_registers": "port registers",
}


class Unusable(Exception):
    pass


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{path}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unusable(f"{path}: arrival {text} is not finite")
    return value


def read_figures(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")

    figures = {"groups": {}}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "layout" and len(fields) == 2:
            figures["layout"] = fields[1]
        elif fields[0] == "corner" and len(fields) == 3:
            figures["corner"] = fields[1:]
        elif fields[0] == "routed_nets" and len(fields) == 2 and fields[1].isdigit():
            figures["routed_nets"] = int(fields[1])
        elif fields[0] == "group" and len(fields) in (3, 6) and fields[2].isdigit():
            group = {"pins": int(fields[2])}
            if len(fields) == 6:
                group.update(zip(("mean", "min", "max"), [number(field, path) for field in fields[3:]]))
            figures["groups"][fields[1]] = group
        else:
            raise Unusable(f"{path}: unexpected line {line!r}")

    # PLAUSIBILITY
    for key in ("layout", "corner", "routed_nets"):
        if key not in figures:
            raise Unusable(f"{path}: no {key} line")
    if figures["corner"] != [corner, CORNERS[corner]]:
        raise Unusable(f"{path}: corner {' '.join(figures['corner'])}, expected {corner} {CORNERS[corner]}")
    if figures["routed_nets"] == 0:
        raise Unusable(f"{path}: the layout has no routed nets to extract")
    for name in GROUPS:
        group = figures["groups"].get(name)
        if group is None:
            raise Unusable(f"{path}: no figures for the {GROUPS[name]}")
        if group["pins"] == 0:
            raise Unusable(f"{path}: no {GROUPS[name]} found")
        if "mean" not in group:
            raise Unusable(f"{path}: no arrivals for the {GROUPS[name]}")
        # An arrival of zero means that the clock reached the pin through no tree at all.
        if group["min"] <= 0:
            raise Unusable(f"{path}: {GROUPS[name]} arrive at {group['min']:.1f} ps, so the layout has no clock tree")
        if not group["min"] <= group["mean"] <= group["max"]:
            raise Unusable(f"{path}: {GROUPS[name]} have a mean outside their range")
    return figures


def group_row(group):
    spread = group["max"] - group["min"]
    return f"{group['pins']:7d} {group['mean']:7.1f} {group['min']:7.1f} {group['max']:7.1f} {spread:7.1f}"


def print_corner(corner, names, layouts):
    print(f"\n{CORNER_NAMES[corner]} ({CORNERS[corner]}), ps")
    print(f"{'':22s}" + "".join(f"   {name:39s}" for name in names))
    columns = f"{'pins':>7s} {'mean':>7s} {'min':>7s} {'max':>7s} {'spread':>7s}"
    print(f"{'group':22s}" + f"   {columns}" * len(names))
    for key, title in GROUPS.items():
        print(f"{title:22s}" + "".join(f"   {group_row(figures['groups'][key])}" for figures in layouts))
    for name, figures in zip(names, layouts):
        mean = figures["groups"]["registers"]["mean"]
        ports = figures["groups"]["port_registers"]
        print(f"port registers against the register mean, {name}: "
              f"{ports['min'] - mean:+.1f} to {ports['max'] - mean:+.1f}, mean {ports['mean'] - mean:+.1f}")


def main():
    parser = argparse.ArgumentParser(
        description="Compare the core_clk insertion delay of a layout with a reference layout at SS and FF.")
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "SS", "FF"), required=True,
                        help="name of the reference layout and its figure files")
    parser.add_argument("--layout", nargs=3, metavar=("NAME", "SS", "FF"), required=True,
                        help="name of the layout under check and its figure files")
    parser.add_argument("--limit", type=float, required=True, help="largest difference of the mean, ps")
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
    for name in names:
        if (name, "SS") in figures and (name, "FF") in figures:
            if figures[name, "SS"]["groups"]["registers"]["mean"] <= figures[name, "FF"]["groups"]["registers"]["mean"]:
                problems.append(f"{name}: the SS late mean is not above the FF early mean")
    if problems:
        for problem in problems:
            print(f"insertion: cannot measure, {problem}")
        print("insertion: FAIL")
        return 2

    print(f"core_clk insertion delay, limit {args.limit:g} ps on the difference of the mean")
    for name in names:
        print(f"{name}: {figures[name, 'SS']['layout']}")

    over = []
    for corner in CORNERS:
        print_corner(corner, names, [figures[name, corner] for name in names])
        reference = figures[names[0], corner]["groups"]["registers"]["mean"]
        layout = figures[names[1], corner]["groups"]["registers"]["mean"]
        difference = layout - reference
        verdict = "within" if abs(difference) <= args.limit else "over"
        print(f"insertion {corner}: mean {layout:.1f} ps against {reference:.1f} ps, "
              f"difference {difference:+.1f} ps, {verdict} the limit of {args.limit:g} ps")
        if verdict == "over":
            over.append(corner)

    print("")
    if over:
        print(f"insertion: FAIL at {' and '.join(over)}")
        return 1
    print("insertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
