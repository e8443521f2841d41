#!/usr/bin/env python3
import argparse
import re
import sys


def read_table(path):
    # Rows of the change table that end in "becomes REGISTER (CLOCK)" name the spare flop and its register.
    pairs = {}
    with open(path) as lines:
        for line in lines:
            found = re.match(r"^\S+\s+(spare_\S+)\s.*\sbecomes (\S+) \((\w+)\)\s*$", line)
            if found:
                pairs[found.group(1)] = found.group(2)
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--table", required=True, help="the fix's change table")
    parser.add_argument("--swap", nargs=2, metavar=("FLOP", "FLOP"),
                        help="exchange the D nets of two spare flops of the table, for a proof that must fail")
    args = parser.parse_args()

    pairs = read_table(args.table)
    if len(pairs) != 3:
        print(f"eco-pairs: {len(pairs)} spare flops in {args.table}, not 3")
        return 1
    if args.swap and not set(args.swap) <= set(pairs):
        print(f"eco-pairs: {' '.join(args.swap)} are not spare flops of the table")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()

    # INSTANCE NAMES
    # Each spare flop takes its register's name, so that the proof pairs the two by name.
    for spare, register in sorted(pairs.items()):
        pattern = re.compile(r"^( \S+ )" + re.escape(spare) + r" \(", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            print(f"eco-pairs: {spare} is in {args.netlist} {len(found)} times, not once")
            return 1
        text = pattern.sub(lambda match: match.group(1) + "\\" + register + "  (", text)
        print(f"eco-pairs: {spare} is {register}")

    # SWAPPED CONNECTION
    if args.swap:
        first, second = (pairs[name] for name in args.swap)
        nets = []
        for register in (first, second):
            block = re.search(r"^ \S+ " + re.escape("\\" + register) + r"  \((.*?)\);", text, re.M | re.S)
            pin = re.search(r"\.D\(([^)]*)\)", block.group(1)) if block else None
            if not pin:
                print(f"eco-pairs: no D pin on {register}")
                return 1
            nets.append((block, pin))
        swapped = text
        for (block, pin), (_, other) in sorted(zip(nets, reversed(nets)), key=lambda item: -item[0][0].start()):
            start = block.start(1) + pin.start(1)
            swapped = swapped[:start] + other.group(1) + swapped[start + len(pin.group(1)):]
        text = swapped
        print(f"eco-pairs: D of {first} and {second} exchanged ({nets[0][1].group(1)}, {nets[1][1].group(1)})")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
