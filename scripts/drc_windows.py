#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

MARGIN = (0.45, 0.75)


def clip_window(path, width, height):
    # A clip holds the window and a margin of about 0.6 um, but cells that cross it stay whole. The window
    # is the one whose edges, moved out by the margin, the most layers end on.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() < 60 and box.height() < 60]
    if not boxes:
        return None

    def ends_on(value, boundary, outward):
        return MARGIN[0] <= (value - boundary) * outward <= MARGIN[1]

    columns = range(int(min(b.left for b in boxes) // width), int(max(b.right for b in boxes) // width) + 1)
    rows = range(int(min(b.bottom for b in boxes) // height), int(max(b.top for b in boxes) // height) + 1)
    scores = {}
    for column in columns:
        for row in rows:
            scores[(column, row)] = sum(
                ends_on(b.left, column * width, -1) + ends_on(b.right, (column + 1) * width, 1)
                + ends_on(b.bottom, row * height, -1) + ends_on(b.top, (row + 1) * height, 1) for b in boxes)
    best = max(scores.values())
    found = [window for window, score in scores.items() if score == best]
    return found[0] if best > 0 and len(found) == 1 else None


def macro_boxes(def_path, master, size):
    # Placed boxes of one macro master in a DEF, in um; the size is that of the N orientation.
    units, boxes = 1000.0, []
    place = re.compile(r"^\s*- \S+ " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = place.match(line)
            if found:
                x, y = int(found.group(1)) / units, int(found.group(2)) / units
                width, height = size if found.group(3) in ("N", "S", "FN", "FS") else size[::-1]
                boxes.append((x, y, x + width, y + height))
    return boxes


def covered_share(window, width, height, boxes):
    column, row = window
    left, bottom = column * width, row * height
    area = 0.0
    for x0, y0, x1, y1 in boxes:
        dx = min(x1, left + width) - max(x0, left)
        dy = min(y1, bottom + height) - max(y0, bottom)
        if dx > 0 and dy > 0:
            area += dx * dy
    return area / (width * height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--def", dest="def_path", help="final DEF, to say where the windows left unjudged lie")
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(33.25, 84.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="an area in um, such as an ECO's cells, whose windows must all be judged")
    parser.add_argument("--windows", help="a file of windows, a column and a row a line, that must all be judged")
    args = parser.parse_args()

    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]
    seen = set()
    failed = False
    for run in args.runs:
        clips = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not clips:
            print(f"{run}: no window clips")
            failed = True
            continue
        windows = {}
        unplaced = 0
        for clip in clips:
            window = clip_window(clip, width, height)
            # A clip with too few shapes to place on the grid (nearly empty windows over the SRAMs) is left
            # out, so the count is a lower bound.
            if window is None:
                unplaced += 1
                continue
            column, row = window
            if (column, row) in windows:
                print(f"{run}: {os.path.basename(clip)} and {windows[(column, row)]} fall in one window")
                failed = True
            windows[(column, row)] = os.path.basename(clip)
        new = len(set(windows) - seen)
        seen |= set(windows)
        print(f"{run}: {len(clips)} clips, {len(windows)} windows placed, {unplaced} not placed, "
              f"{new} not in an earlier run, {len(seen)} of {args.grid[0] * args.grid[1]} so far")
    if args.def_path:
        boxes = macro_boxes(args.def_path, args.macro, tuple(args.macro_size))
        if not boxes:
            print(f"{args.def_path}: no {args.macro} placed")
            sys.exit(1)
        every = [(column, row) for column in range(args.grid[0]) for row in range(args.grid[1])]
        share = {window: covered_share(window, width, height, boxes) for window in every}
        for name, group in (("judged", [w for w in every if w in seen]), ("not judged", [w for w in every if w not in seen])):
            over = sum(share[w] >= 0.5 for w in group)
            print(f"{name}: {len(group)} windows, {over} of them at least half over the {len(boxes)} macros")
    if args.box:
        x0, y0, x1, y1 = args.box
        inside = [(column, row) for column in range(int(x0 // width), int(x1 // width) + 1)
                  for row in range(int(y0 // height), int(y1 // height) + 1)]
        missed = [window for window in inside if window not in seen]
        print(f"box {x0} {y0} {x1} {y1}: windows {inside}, {len(inside) - len(missed)} judged"
              + (f", not judged {missed}" if missed else ""))
        failed = failed or bool(missed)
    if args.windows:
        listed = []
        with open(args.windows) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) < 2:
                    print(f"{args.windows}: unreadable line {line.rstrip()!r}")
                    sys.exit(1)
                listed.append((int(fields[0]), int(fields[1])))
        if not listed:
            print(f"{args.windows}: no windows")
            sys.exit(1)
        missed = [window for window in listed if window not in seen]
        print(f"{args.windows}: {len(listed) - len(missed)} of {len(listed)} windows judged"
              + (f", not judged {missed}" if missed else ""))
        failed = failed or bool(missed)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
