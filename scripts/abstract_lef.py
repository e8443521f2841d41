#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def pin_shapes(lines):
    # Ahead of OBS, every rectangle of the macro belongs to a pin's port.
    shapes = {}
    layer = None
    for line in lines:
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in rect.groups()))
    return shapes


def subtract(box, holes):
    # Slabs between the holes' edges in y, and in each slab the free spans in x.
    x1, y1, x2, y2 = box
    holes = [h for h in holes if h[0] < x2 and h[2] > x1 and h[1] < y2 and h[3] > y1]
    edges = sorted({y1, y2} | {min(max(h[1], y1), y2) for h in holes} | {min(max(h[3], y1), y2) for h in holes})
    pieces = []
    open_spans = {}
    for bottom, top in zip(edges, edges[1:]):
        if top <= bottom:
            continue
        cuts = sorted((max(h[0], x1), min(h[2], x2)) for h in holes if h[1] < top and h[3] > bottom)
        spans = []
        start = x1
        for left, right in cuts:
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < x2:
            spans.append((start, x2))
        merged = {}
        for span in spans:
            merged[span] = open_spans.pop(span, bottom)
        for span, began in open_spans.items():
            pieces.append((span[0], began, span[1], bottom))
        open_spans = merged
    for span, began in open_spans.items():
        pieces.append((span[0], began, span[1], y2))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--clear", action="append", default=[], metavar="LAYER=UM",
                        help="keep the obstructions of LAYER this far from its pin shapes")
    args = parser.parse_args()

    clearance = {}
    for item in args.clear:
        layer, value = item.split("=")
        clearance[layer] = float(value)

    lines = open(args.lef).read().split("\n")
    obs_start = next((n for n, line in enumerate(lines) if line.strip() == "OBS"), None)
    if obs_start is None:
        sys.exit("abstract_lef: no OBS section")
    pins = pin_shapes(lines[:obs_start])
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines))
    if not size:
        sys.exit("abstract_lef: no SIZE")
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    for layer in clearance:
        if layer not in pins:
            sys.exit(f"abstract_lef: no pin shape on {layer}")

    output = lines[:obs_start + 1]
    layer = None
    cleared = {}
    for line in lines[obs_start + 1:]:
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect and layer in clearance:
            gap = clearance[layer]
            holes = [(x1 - gap, y1 - gap, x2 + gap, y2 + gap) for x1, y1, x2, y2 in pins[layer]]
            pieces = subtract(tuple(float(value) for value in rect.groups()), holes)
            cleared[layer] = cleared.get(layer, 0) + len(pieces)
            indent = line[:len(line) - len(line.lstrip())]
            output += [f"{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in pieces]
            continue
        output.append(line)

    for layer in clearance:
        if layer not in cleared:
            sys.exit(f"abstract_lef: no obstruction on {layer} to clear")
        print(f"abstract_lef: {layer}: {len(pins[layer])} pin shapes cleared by {clearance[layer]} um, "
              f"{cleared[layer]} obstruction rectangles")
    with open(args.output, "w") as out:
        out.write("\n".join(output))


if __name__ == "__main__":
    main()
