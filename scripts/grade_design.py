#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the release's design description, such as build/eco1/src/design.json")
    parser.add_argument("--clock", required=True, help="the clock port whose period changes")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        print(f"grade-design: {args.base} has {len(clocks)} clocks on port {args.clock}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # The sign-off bench runs take the first clock's period, so the grade's clock must stay first.
    if design["clocks"][0]["port"] != args.clock:
        print(f"grade-design: {args.clock} is not the first clock of {args.base}", file=sys.stderr)
        return 1
    design["flow"]["sdc"] = [args.sdc]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade-design: {args.out} with {args.clock} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
