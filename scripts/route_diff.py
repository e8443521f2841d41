#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
from collections import Counter, defaultdict

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "settings.tcl")
HEADERS = ("UNITS", "DIEAREA", "VIAS", "SPECIALNETS", "NETS", "END DESIGN")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
ELEMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_OPTIONS = {"USE", "SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "PROPERTY", "VOLTAGE", "FIXEDBUMP",
               "FREQUENCY", "XTALK", "NONDEFAULTRULE", "SHIELDNET"}
LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY"}
LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "DIELECTRIC", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY LEF
class Technology:
    def __init__(self):
        self.order = {}
        self.kind = {}
        self.width = {}
        self.vias = {}

    def read(self, path):
        block = None
        quoted = False
        layer = None
        with open(path) as lines:
            for line in lines:
                if line.count('"') % 2:
                    quoted = not quoted
                    continue
                words = line.split()
                if quoted or not words:
                    continue
                if block is None:
                    if words[-1] == ";":
                        continue
                    if words[0] in LEF_NAMED_BLOCKS and len(words) > 1:
                        block = (words[0], words[1])
                    elif words[0] in LEF_BLOCKS:
                        block = (words[0], words[0])
                    if block and block[0] == "LAYER":
                        self.order.setdefault(block[1], len(self.order))
                    elif block and block[0] == "VIA":
                        self.vias[block[1]] = {"layers": [], "rects": []}
                        layer = None
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == block[1]:
                    block = None
                elif block[0] == "LAYER" and words[0] == "TYPE":
                    self.kind[block[1]] = words[1]
                elif block[0] == "LAYER" and words[0] == "WIDTH" and len(words) == 3:
                    self.width.setdefault(block[1], float(words[1]))
                elif block[0] == "VIA" and words[0] == "LAYER":
                    layer = words[1]
                    self.vias[block[1]]["layers"].append(layer)
                elif block[0] == "VIA" and words[0] in ("RECT", "POLYGON") and layer:
                    values = [float(word) for word in words[1:] if word not in ("MASK", ";")]
                    if words[1] == "MASK":
                        values = values[1:]
                    self.vias[block[1]]["rects"].append(
                        (layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))


def settings_lef():
    try:
        result = subprocess.run(["tclsh"], input=f"source {SETTINGS}\nputs $tech_lef\n", capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return None
    path = result.stdout.strip()
    return path if result.returncode == 0 and os.path.isfile(path) else None


# VIA DEFINITIONS
class Via:
    def __init__(self, name, metals, cuts, box, text):
        if not cuts or not metals:
            raise Unreadable(f"via {name}: no cut or metal layer in its definition")
        self.name = name
        self.metals = tuple(metals)
        self.cuts = tuple(cuts)
        self.box = box
        self.text = text


def generated_box(parameters):
    # A via from a rule: the cut array centred on the origin, each metal around it by its enclosure.
    cut_x, cut_y = (int(value) for value in parameters["CUTSIZE"])
    space_x, space_y = (int(value) for value in parameters["CUTSPACING"])
    rows, columns = (int(value) for value in parameters.get("ROWCOL", ("1", "1")))
    enclosure = [int(value) for value in parameters["ENCLOSURE"]]
    offset = [int(value) for value in parameters.get("OFFSET", ("0", "0", "0", "0"))]
    origin = [int(value) for value in parameters.get("ORIGIN", ("0", "0"))]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    boxes = []
    for side in (0, 2):
        x = origin[0] + offset[side]
        y = origin[1] + offset[side + 1]
        boxes.append((x - half_x - enclosure[side], y - half_y - enclosure[side + 1],
                      x + half_x + enclosure[side], y + half_y + enclosure[side + 1]))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def def_via(tokens, technology):
    name = tokens[1]
    parameters = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"via {name}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        values = []
        while index < len(tokens) and tokens[index] != "+":
            values.append(tokens[index])
            index += 1
        if keyword in ("RECT", "POLYGON"):
            if index + 1 < len(tokens) and tokens[index + 1] == "MASK":
                index += 3
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
            numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
            rects.append((values[0], min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
        else:
            parameters[keyword] = values
    text = " ".join(tokens[2:])
    if "LAYERS" in parameters:
        bottom, cut, top = parameters["LAYERS"]
        return Via(name, (bottom, top), (cut,), generated_box(parameters), text)
    layers = sorted({rect[0] for rect in rects}, key=lambda layer: technology.order.get(layer, -1))
    unknown = [layer for layer in layers if layer not in technology.kind]
    if unknown:
        raise Unreadable(f"via {name}: layer {' '.join(unknown)} is not in the LEF")
    box = (min(r[1] for r in rects), min(r[2] for r in rects), max(r[3] for r in rects), max(r[4] for r in rects))
    return Via(name, [layer for layer in layers if technology.kind[layer] == "ROUTING"],
               [layer for layer in layers if technology.kind[layer] == "CUT"], box, text)


# DEF READER
class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.units = None
        self.die = None
        self.via_tokens = {}
        self.via_cache = {}
        self.sections = Counter()
        self.statements = Counter()

    def via(self, name):
        if name in self.via_cache:
            return self.via_cache[name]
        if name in self.via_tokens:
            via = def_via(self.via_tokens[name], self.technology)
        elif name in self.technology.vias:
            lef = self.technology.vias[name]
            scale = self.units
            layers = sorted(set(lef["layers"]), key=lambda layer: self.technology.order.get(layer, -1))
            rects = [(round(r[1] * scale), round(r[2] * scale), round(r[3] * scale), round(r[4] * scale))
                     for r in lef["rects"]]
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                   max(r[3] for r in rects)) if rects else (0, 0, 0, 0)
            via = Via(name, [layer for layer in layers if self.technology.kind.get(layer) == "ROUTING"],
                      [layer for layer in layers if self.technology.kind.get(layer) == "CUT"], box,
                      "LEF " + repr((lef["layers"], rects)))
        else:
            raise Unreadable(f"{self.path}: via {name} is defined neither in the DEF's VIAS nor in the LEF")
        self.via_cache[name] = via
        return via

    def stream(self, sink):
        section = None
        via_statement = []
        parser = None
        with open(self.path) as lines:
            for number, line in enumerate(lines, 1):
                if section is None:
                    if not line.startswith(HEADERS):
                        continue
                    words = line.split()
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(word) for word in words if word.lstrip("-").isdigit()]
                        if words[-1] != ";" or len(values) < 4:
                            raise Unreadable(f"{self.path}:{number}: DIEAREA is not on one line")
                        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif words[0] == "END":
                        self.sections["END DESIGN"] += 1
                    else:
                        section = words[0]
                        self.sections[section] += 1
                        if section != "VIAS":
                            if self.units is None:
                                raise Unreadable(f"{self.path}: no UNITS ahead of {section}")
                            parser = NetParser(self, section, sink)
                    continue

                if line.startswith("END "):
                    if line.split()[1] != section:
                        raise Unreadable(f"{self.path}:{number}: {line.strip()} inside {section}")
                    if via_statement or (parser and parser.state != "idle"):
                        raise Unreadable(f"{self.path}:{number}: {section} ends inside a statement")
                    section = None
                    parser = None
                    continue

                if section == "VIAS":
                    via_statement.extend(line.split())
                    if via_statement and via_statement[-1] == ";":
                        self.via_tokens[via_statement[1]] = via_statement[:-1]
                        self.via_cache.pop(via_statement[1], None)
                        via_statement = []
                    continue

                if parser.state == "skip" and ";" not in line:
                    continue
                parser.feed(line.split(), number)

        if section is not None or not self.sections["END DESIGN"]:
            raise Unreadable(f"{self.path}: the file ends before END DESIGN")


class NetParser:
    def __init__(self, layout, section, sink):
        self.layout = layout
        self.section = section
        self.special = section == "SPECIALNETS"
        self.sink = sink
        self.state = "idle"
        self.name = None
        self.plus = False
        self.paren = None
        self.kind = None
        self.item = []
        self.shield = None
        self.number = 0

    def fail(self, message):
        raise Unreadable(f"{self.layout.path}:{self.number}: {self.section} {self.name}: {message}")

    def feed(self, tokens, number):
        self.number = number
        for token in tokens:
            state = self.state
            if state == "skip":
                if token == ";":
                    self.state = "idle"
                continue
            if state == "idle":
                if token != "-":
                    self.fail(f"expected a new net, found {token}")
                self.state = "name"
                continue
            if state == "name":
                self.name = token
                self.layout.statements[self.section] += 1
                self.kind = None
                self.item = []
                self.shield = None
                self.state = "body" if self.sink.begin(self.section, token) else "skip"
                continue

            if self.paren is not None:
                if token == ")":
                    if len(self.paren) < 2:
                        self.fail("a connection without a pin")
                    self.sink.connection(self.paren[0], self.paren[1])
                    self.paren = None
                elif token not in ("+", "SYNTHESIZED"):
                    self.paren.append(token)
                continue
            if self.plus:
                self.plus = False
                if self.kind in ("wire", "rect", "polygon", "via") and token in ELEMENT_OPTIONS:
                    self.item.append("+")
                    self.item.append(token)
                    continue
                self.flush()
                if token in WIRING:
                    self.kind = "wire"
                    self.shield = "" if token == "SHIELD" else None
                elif token in SPECIAL_SHAPES and self.special:
                    self.kind = token.lower()
                elif token in NET_OPTIONS:
                    self.kind = "option"
                    self.item = [token]
                else:
                    self.fail(f"unknown statement + {token}")
                continue
            if token == "+":
                self.plus = True
            elif token == ";":
                self.flush()
                self.sink.end()
                self.state = "idle"
            elif token == "NEW":
                if self.kind != "wire":
                    self.fail("NEW outside wiring")
                self.flush()
                self.kind = "wire"
            elif self.kind is None:
                if token == "(":
                    self.paren = []
                elif token != "MUSTJOIN":
                    self.fail(f"unexpected {token} among the connections")
            elif self.shield == "":
                self.shield = token
            else:
                self.item.append(token)

    def flush(self):
        kind, item = self.kind, self.item
        self.item = []
        if kind is None:
            return
        if kind == "option":
            self.kind = None
            self.sink.option(item)
            return
        if not item:
            self.fail(f"an empty {kind} statement")
        try:
            if kind == "wire":
                shapes = self.wire(item)
            elif kind == "via":
                shapes = self.via_list(item)
            else:
                shapes = [self.outline(kind, item)]
        except (ValueError, IndexError):
            self.fail(f"cannot read {' '.join(item)}")
        for shape in shapes:
            self.sink.shape(shape)
        if kind != "wire":
            self.kind = None

    def point(self, item, index, previous):
        close = item.index(")", index)
        values = item[index + 1:close]
        if len(values) not in (2, 3):
            self.fail(f"a point of {len(values)} values")
        if "*" in values[:2] and previous is None:
            self.fail("a point with * and no point before it")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        point = (x, y, int(values[2])) if len(values) == 3 else (x, y)
        return point, close + 1

    def wire(self, item):
        layer = item[0]
        index = 1
        width = None
        if self.special:
            width = int(item[1])
            index = 2
        attributes = [] if self.shield is None else ["SHIELD", self.shield]
        while index < len(item) and item[index] != "(":
            token = item[index]
            if token == "+":
                index += 1
            elif token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                attributes += item[index:index + 2]
                index += 2
            elif token == "TAPER":
                attributes.append(token)
                index += 1
            else:
                self.fail(f"unexpected {token} in {' '.join(item)}")
        attributes = tuple(attributes)

        shapes = []
        previous = None
        mask = None
        virtual = False
        last_via = None
        drawn = False
        while index < len(item):
            token = item[index]
            if token == "(":
                point, index = self.point(item, index, previous)
                if previous is not None and not virtual:
                    start, end = sorted((previous, point))
                    shapes.append((layer, "wire", width, attributes, mask, start, end))
                    drawn = True
                previous, mask, virtual, last_via = point, None, False, None
            elif token == "MASK":
                mask = item[index + 1]
                index += 2
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "RECT":
                if previous is None or item[index + 1] != "(" or item[index + 6] != ")":
                    self.fail(f"cannot read {' '.join(item)}")
                dx0, dy0, dx1, dy1 = (int(value) for value in item[index + 2:index + 6])
                x, y = previous[0], previous[1]
                shapes.append((layer, "rect", width, attributes, mask,
                               (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1))))
                mask, last_via, drawn = None, None, True
                index += 7
            elif token in ORIENTATIONS and last_via is not None:
                shapes[last_via] = shapes[last_via][:7] + (token,) + shapes[last_via][8:]
                index += 1
            elif token == "DO" and last_via is not None:
                if item[index + 2] != "BY" or item[index + 4] != "STEP":
                    self.fail(f"cannot read {' '.join(item)}")
                array = tuple(int(item[index + offset]) for offset in (1, 3, 5, 6))
                shapes[last_via] = shapes[last_via][:8] + (array,)
                index += 7
            else:
                if previous is None or token in ("(", ")", "+", "NEW", "DO"):
                    self.fail(f"unexpected {token} in {' '.join(item)}")
                via = self.layout.via(token)
                shapes.append((via.cuts[0], "via", token, via.text, attributes, mask, previous[:2], None, None))
                last_via = len(shapes) - 1
                if layer in via.metals and len(via.metals) == 2:
                    layer = via.metals[1] if layer == via.metals[0] else via.metals[0]
                mask, drawn = None, True
                index += 1
        if previous is None:
            self.fail(f"no point in {' '.join(item)}")
        if not drawn:
            shapes.append((layer, "wire", width, attributes, mask, previous, previous))
        return shapes

    def outline(self, kind, item):
        layer = item[0]
        index = 1
        mask = None
        if item[index] == "+" and item[index + 1] == "MASK":
            mask = item[index + 2]
            index += 3
        points = []
        previous = None
        while index < len(item):
            if item[index] != "(":
                self.fail(f"unexpected {item[index]} in + {kind.upper()}")
            previous, index = self.point(item, index, previous)
            points.append(previous[:2])
        if len(points) < 2 or (kind == "rect" and len(points) != 2):
            self.fail(f"+ {kind.upper()} with {len(points)} points")
        if kind == "rect":
            (x0, y0), (x1, y1) = points
            return (layer, "rect", None, (), mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return (layer, "polygon", None, (), mask, tuple(points))

    def via_list(self, item):
        name = item[0]
        via = self.layout.via(name)
        index = 1
        orientation = None
        mask = None
        if item[index] == "+" and item[index + 1] == "MASK":
            mask = item[index + 2]
            index += 3
        if item[index] in ORIENTATIONS:
            orientation = item[index]
            index += 1
        shapes = []
        previous = None
        while index < len(item):
            previous, index = self.point(item, index, previous)
            shapes.append((via.cuts[0], "via", name, via.text, (), mask, previous[:2], orientation, None))
        if not shapes:
            self.fail(f"+ VIA {name} without a point")
        return shapes


# SHAPES
def describe(shape):
    layer, kind = shape[0], shape[1]
    if kind == "via":
        definition = hashlib.blake2b(shape[3].encode(), digest_size=4).hexdigest()
        words = [layer, "via", shape[2], f"definition {definition}", *shape[4], f"at ( {shape[6][0]} {shape[6][1]} )"]
        if shape[8]:
            words.append("DO {} BY {} STEP {} {}".format(*shape[8]))
        extras = [("mask", shape[5]), ("orientation", shape[7])]
    else:
        geometry = shape[5:7] if kind == "wire" else shape[5]
        width = [] if shape[2] is None else ["width", str(shape[2])]
        points = " ".join("( " + " ".join(str(value) for value in point) + " )" for point in geometry) \
            if kind != "rect" else "( {} {} ) ( {} {} )".format(*geometry)
        words = [layer, kind, *width, *shape[3], points]
        extras = [("mask", shape[4])]
    words += [f"{name} {value}" for name, value in extras if value is not None]
    return " ".join(words)


def layers_touched(shape, layout):
    if shape[1] == "via":
        via = layout.via(shape[2])
        return via.metals + via.cuts
    return (shape[0],)


def shape_box(shape, layout):
    layer, kind = shape[0], shape[1]
    if kind == "via":
        x, y = shape[6]
        box = layout.via(shape[2]).box
        return (x + box[0], y + box[1], x + box[2], y + box[3])
    if kind == "rect":
        return shape[5]
    if kind == "polygon":
        xs = [point[0] for point in shape[5]]
        ys = [point[1] for point in shape[5]]
        return (min(xs), min(ys), max(xs), max(ys))
    width = shape[2] if shape[2] else layout.technology.width.get(layer, 0) * layout.units
    half = width / 2
    start, end = shape[5], shape[6]
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def layer_key(technology):
    return lambda layer: (technology.order.get(layer, len(technology.order)), layer)


# SUPPLY WIRING
class SupplySink:
    def __init__(self, names):
        self.names = set(names)
        self.side = 1
        self.net = None
        self.shapes = defaultdict(Counter)
        self.counts = Counter()
        self.found = {1: set(), -1: set()}

    def begin(self, section, name):
        if name not in self.names:
            return False
        self.net = name
        if section == "SPECIALNETS":
            self.found[self.side].add(name)
        return True

    def connection(self, component, pin):
        pass

    def option(self, words):
        pass

    def shape(self, shape):
        self.shapes[self.net, shape[0]][shape] += self.side
        self.counts[self.net, shape[0], self.side] += 1

    def end(self):
        self.net = None


def check_supplies(args, base, fixed, technology):
    sink = SupplySink(args.supplies)
    for side, layout in ((1, base), (-1, fixed)):
        sink.side = side
        layout.stream(sink)

    problems = []
    for side, layout in ((1, base), (-1, fixed)):
        if not layout.sections["SPECIALNETS"]:
            problems.append(f"{layout.path}: no SPECIALNETS section")
        elif not layout.statements["SPECIALNETS"]:
            problems.append(f"{layout.path}: the SPECIALNETS section is empty")
        for name in args.supplies:
            if name not in sink.found[side]:
                problems.append(f"{layout.path}: {name} is not in SPECIALNETS")
            elif not any(count for (net, _, count_side), count in sink.counts.items()
                         if net == name and count_side == side):
                problems.append(f"{layout.path}: {name} has no routing")
    if problems:
        for problem in problems:
            print(f"supply wiring: cannot check, {problem}")
        print("supply wiring: FAIL, cannot be checked")
        return 2

    print(f"supply wiring of {' '.join(args.supplies)}: base {base.path}, fix {fixed.path}")
    differing = 0
    examples = []
    layers = sorted({layer for _, layer in sink.shapes}, key=layer_key(technology))
    for layer in layers:
        for name in args.supplies:
            if (name, layer) not in sink.shapes:
                continue
            balance = sink.shapes[name, layer]
            removed = sum(count for count in balance.values() if count > 0)
            added = -sum(count for count in balance.values() if count < 0)
            differing += removed + added
            print(f"{layer} {name}: {sink.counts[name, layer, 1]} in the base, "
                  f"{sink.counts[name, layer, -1]} in the fix, {removed} removed, {added} added")
            changed = sorted((shape for shape, count in balance.items() if count), key=repr)
            for shape in changed[:args.show]:
                word = "removed" if balance[shape] > 0 else "added"
                examples.append(f"  {word} from {name}: {describe(shape)}")
            if len(changed) > args.show:
                examples.append(f"  ... {len(changed) - args.show} more on {layer} of {name}")
    for line in examples:
        print(line)
    if differing:
        print(f"supply wiring: FAIL, {differing} shapes differ")
        return 1
    print("supply wiring: PASS, equal to the base on every layer")
    return 0


# SIGNAL ROUTING
class NetSink:
    def __init__(self):
        self.wanted = None
        self.net = None
        self.pins = []
        self.shapes = []
        self.finish = None

    def begin(self, section, name):
        if section != "NETS" or (self.wanted is not None and name not in self.wanted):
            return False
        self.net = name
        self.pins = []
        self.shapes = []
        return True

    def connection(self, component, pin):
        self.pins.append((component, pin))

    def option(self, words):
        if words[0] == "NONDEFAULTRULE":
            self.shapes.append(("", "rule", " ".join(words[1:])))

    def shape(self, shape):
        self.shapes.append(shape)

    def end(self):
        self.finish(self.net, self.pins, self.shapes)


def digest(items):
    hashed = hashlib.blake2b(digest_size=16)
    for text in sorted(map(repr, items)):
        hashed.update(text.encode())
        hashed.update(b"\n")
    return hashed.digest()


def window_cells(box, die, size, columns, rows):
    def span(low, high, origin, step, count):
        first = int((low - origin) // step)
        last = int(-((origin - high) // step)) - 1 if high > low else first
        return range(max(first, 0), min(max(last, first), count - 1) + 1)
    return [(column, row) for column in span(box[0], box[2], die[0], size[0], columns)
            for row in span(box[1], box[3], die[1], size[1], rows)]


def compare_nets(args, base, fixed, technology):
    sink = NetSink()
    summary = {}

    def keep_base(name, pins, shapes):
        if name in summary:
            raise Unreadable(f"{base.path}: net {name} appears twice")
        summary[name] = (digest(pins), digest(shapes), bool(shapes))

    sink.finish = keep_base
    base.stream(sink)

    seen = set()
    fixed_count = 0
    only_fixed, rewired, rerouted = [], [], []
    after = {}

    def compare_fixed(name, pins, shapes):
        nonlocal fixed_count
        if name in seen:
            raise Unreadable(f"{fixed.path}: net {name} appears twice")
        seen.add(name)
        fixed_count += 1
        if name not in summary:
            only_fixed.append(name)
            after[name] = shapes
            return
        pins_digest, shapes_digest, _ = summary[name]
        if digest(pins) != pins_digest:
            rewired.append(name)
        if digest(shapes) != shapes_digest:
            rerouted.append(name)
            after[name] = shapes

    sink.finish = compare_fixed
    fixed.stream(sink)

    only_base = sorted(name for name in summary if name not in seen)
    before = {}
    sink.wanted = set(rerouted) | set(only_base)

    def keep_changed(name, pins, shapes):
        before[name] = shapes

    sink.finish = keep_changed
    if sink.wanted:
        base.stream(sink)

    changed = [name for name in rerouted] + [name for name in only_fixed if after[name]] + \
        [name for name in only_base if summary[name][2]]
    per_layer = defaultdict(Counter)
    touched = set()
    net_changes = {}
    windows = set()
    die = fixed.die
    # Sign-off's DRC draws its windows on a grid of the die, so the same grid is given here.
    size = None
    if args.grid:
        columns, rows = args.grid
        size = ((die[2] - die[0]) / columns, (die[3] - die[1]) / rows)
    for name in changed:
        balance = Counter(before.get(name, []))
        balance.subtract(after.get(name, []))
        removed = added = 0
        layers = set()
        for shape, count in balance.items():
            if not count or shape[1] == "rule":
                continue
            layout = base if count > 0 else fixed
            per_layer[shape[0]]["removed" if count > 0 else "added"] += abs(count)
            if count > 0:
                removed += count
            else:
                added -= count
            layers.update(layers_touched(shape, layout))
            if size:
                windows.update(window_cells(shape_box(shape, layout), die, size, columns, rows))
        touched |= layers
        net_changes[name] = (removed, added, layers)

    expected = None
    if args.expect:
        with open(args.expect) as lines:
            expected = {plain(line.strip()) for line in lines if line.strip() and not line.startswith("#")}
        if not expected:
            raise Unreadable(f"{args.expect}: no net names")

    order = layer_key(technology)
    print(f"signal routing: base {base.path}, fix {fixed.path}")
    print(f"nets: {len(summary)} in the base, {fixed_count} in the fix")
    for title, names in (("only in the base", only_base), ("only in the fix", only_fixed),
                         ("connections changed", rewired), ("routing changed", rerouted)):
        print(f"{title}: {len(names)}" + (": " + " ".join(plain(name) for name in sorted(names)) if names else ""))
    print(f"nets routed again: {len(changed)}")
    for name in sorted(changed, key=plain):
        removed, added, layers = net_changes[name]
        note = ""
        if expected is not None:
            note = ", listed" if plain(name) in expected else ", not listed, to make way"
        print(f"  {plain(name)}: {removed} removed, {added} added, on {' '.join(sorted(layers, key=order))}{note}")
    for layer in sorted(per_layer, key=order):
        print(f"layer {layer}: {per_layer[layer]['removed']} removed, {per_layer[layer]['added']} added")

    # A via's enclosures are drawn on both of its metal layers, so a new VIA12 changes M1 even where no M1 wire
    # was drawn. Both lists are printed, and the summary takes the longer one.
    print(f"layers with a wire or via added or removed, a via on its cut layer: "
          f"{' '.join(sorted(per_layer, key=order)) or 'none'}")
    print(f"layers changed, via enclosures included: {' '.join(sorted(touched, key=order)) or 'none'}")

    if size:
        cells = sorted(windows)
        lines = []
        for column, row in cells:
            x0 = die[0] + column * size[0]
            y0 = die[1] + row * size[1]
            box = (x0, y0, min(x0 + size[0], die[2]), min(y0 + size[1], die[3]))
            lines.append(f"{column} {row} " + " ".join(f"{value / fixed.units:.3f}" for value in box))
        if args.windows_out:
            with open(args.windows_out, "w") as output:
                output.writelines(line + "\n" for line in lines)
            print(f"windows of the {columns} x {rows} grid crossed by an added or removed shape: {len(lines)}, "
                  f"in {args.windows_out}")
        else:
            print(f"windows of the {columns} x {rows} grid crossed by an added or removed shape: {len(lines)}")
            for line in lines:
                print(f"  {line}")

    made_way, unchanged = [], []
    if expected is not None:
        routed = {plain(name) for name in changed}
        fixed_names = {plain(name) for name in seen}
        made_way = sorted(routed - expected)
        unchanged = sorted(expected - routed)
        missing = sorted(name for name in unchanged if name not in fixed_names)
        print(f"listed in {args.expect}: {len(expected)}, routed again {len(expected & routed)}")
        print(f"routed again but not listed, to make way: {len(made_way)}"
              + (": " + " ".join(made_way) if made_way else ""))
        print(f"listed but not routed again: {len(unchanged)}" + (": " + " ".join(unchanged) if unchanged else ""))
        if missing:
            print(f"listed but not in the fix: {len(missing)}: {' '.join(missing)}")
    line = f"route diff: {len(changed)} nets routed again"
    if expected is not None:
        line += (f" ({len(changed) - len(made_way)} listed, {len(made_way)} made way, "
                 f"{len(unchanged)} listed unchanged)")
    line += f", layers {' '.join(sorted(touched, key=order)) or 'none'}"
    if size:
        line += f", {len(windows)} windows"
    print(line)
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the routing of two DEFs of one design: supply wiring layer by layer, or signal nets.")
    parser.add_argument("base", help="the reference layout's DEF")
    parser.add_argument("fixed", help="the changed layout's DEF")
    use = parser.add_mutually_exclusive_group(required=True)
    use.add_argument("--supplies", nargs="+", metavar="NET", help="special nets whose wiring must equal the base's")
    use.add_argument("--nets", action="store_true", help="compare the regular nets' routing")
    parser.add_argument("--lef", action="append",
                        help="LEF with layers and vias (default: tech_lef of flow/settings.tcl)")
    parser.add_argument("--show", type=int, default=5, help="differing supply shapes shown per layer and net")
    parser.add_argument("--grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"),
                        help="the die's window grid, for the windows that changed shapes cross")
    parser.add_argument("--windows-out", help="file for the window list")
    parser.add_argument("--expect", help="file of the nets that the change is meant to route again")
    args = parser.parse_args()
    if args.supplies and (args.grid or args.windows_out or args.expect):
        parser.error("--grid, --windows-out and --expect go with --nets")
    if args.windows_out and not args.grid:
        parser.error("--windows-out needs --grid")

    lefs = args.lef or [settings_lef()]
    if lefs[0] is None:
        print(f"route diff: cannot check, no tech_lef from {os.path.normpath(SETTINGS)}; give --lef")
        return 2
    technology = Technology()
    try:
        for path in lefs:
            technology.read(path)
        if not technology.kind:
            raise Unreadable(f"{' '.join(lefs)}: no layers")
        base = Layout(args.base, technology)
        fixed = Layout(args.fixed, technology)
        if args.supplies:
            return check_supplies(args, base, fixed, technology)
        return compare_nets(args, base, fixed, technology)
    except (OSError, Unreadable) as error:
        title = "supply wiring" if args.supplies else "route diff"
        print(f"{title}: cannot check, {error}")
        print(f"{title}: FAIL, cannot be checked")
        return 2


if __name__ == "__main__":
    sys.exit(main())
