import os
import struct
import sys
import time
import zlib

import numpy
import pya


# A failure prints its own message and exits with 1, since the viewer ends with 0 on sys.exit with a message.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# The reader unescapes DEF names, so the listed names lose their backslashes too.
def read_names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def coverage(region):
    area = numpy.array(region.rasterize(origin, pixel, columns, rows), dtype=float)
    return numpy.flipud(area) / float(scale * scale)


def grow(mask, steps):
    for _ in range(steps):
        grown = mask.copy()
        grown[1:, :] |= mask[:-1, :]
        grown[:-1, :] |= mask[1:, :]
        grown[:, 1:] |= mask[:, :-1]
        grown[:, :-1] |= mask[:, 1:]
        mask = grown
    return mask


def paint(opacity, color):
    global image
    opacity = numpy.clip(opacity, 0.0, 1.0)[:, :, None]
    rgb = numpy.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)
    image = image * (1.0 - opacity) + rgb * opacity


started = time.time()

# INPUTS
layout_def = os.environ["PICTURE_DEF"]
fix_cells = read_names(os.environ["PICTURE_CELLS"])
fix_nets = read_names(os.environ["PICTURE_NETS"])
output = os.environ["PICTURE_PNG"]
target_width = int(os.environ.get("PICTURE_WIDTH", "1800"))

# The platform files are those that the layout's GDS merge took.
inputs = os.environ.get("PICTURE_INPUTS", os.path.join(os.path.dirname(layout_def), "final_gds_inputs.txt"))
lefs = []
with open(inputs) as handle:
    for line in handle:
        kind, value = line.split(maxsplit=1)
        if kind == "lef":
            lefs.append(value.strip())
if not lefs:
    fail(f"no LEF file in {inputs}")

# CELL SIZES AND CLASSES
sizes = {}
classes = {}
for lef in lefs:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")

# LAYOUT
# Signal wires, pins and the power grid go to datatypes of their own (0, 2 and 10), and every wire and
# instance keeps its name as a property.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_net_names = True
config.net_property_name = "net"
config.produce_inst_names = True
config.instance_property_name = "inst"
config.routing_suffix = ""
config.routing_datatype = 0
config.pins_suffix = ""
config.pins_datatype = 2
config.special_routing_suffix = ""
config.special_routing_datatype = 10
for switch in ("produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_placement_blockages",
               "produce_labels", "produce_lef_labels", "produce_fills", "produce_regions"):
    setattr(config, switch, False)

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
die = top.bbox()
print(f"picture: {layout_def} read in {time.time() - started:.0f} s")

# PIXEL GRID
margin = 12
scale = -(-die.width() // (target_width - 2 * margin))
pixel = pya.Vector(scale, scale)
columns = -(-die.width() // scale) + 2 * margin
rows = -(-die.height() // scale) + 2 * margin
origin = pya.Point(die.left - margin * scale, die.bottom - margin * scale)

# CELLS AND MACROS
# The cells have no shapes of their own in this view, so each is drawn as its LEF outline.
masters = {}
for cell in layout.each_cell():
    if cell.name in sizes:
        width, height = sizes[cell.name]
        outline = pya.Box(0, 0, round(width * 1000), round(height * 1000))
        masters[cell.cell_index()] = (outline, classes.get(cell.name, ""))
wanted_cells = {layout.properties_id({"inst": name}): name for name in fix_cells}

logic = pya.Region()
macros = pya.Region()
fix_cell_shapes = pya.Region()
found_cells = set()
for instance in top.each_inst():
    master = masters.get(instance.cell_index)
    if master is None:
        continue
    outline, kind = master
    box = instance.trans * outline
    if kind == "BLOCK":
        macros.insert(box)
    elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        logic.insert(box)
    if instance.prop_id in wanted_cells:
        fix_cell_shapes.insert(box)
        found_cells.add(wanted_cells[instance.prop_id])
missing = sorted(fix_cells - found_cells)
if missing:
    fail(f"{len(missing)} listed cells are not in {layout_def}, such as {missing[0]}")

# SIGNAL WIRES
# Only the top cell's shapes are taken, which leaves out the via pads and with them the power grid's via
# stacks, whose pads share the signal datatype.
metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
wires = {metal: pya.Region() for metal in metals}
wanted_nets = {layout.properties_id({"net": name}): name for name in fix_nets}
fix_wire_shapes = pya.Region()
found_nets = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in metals or info.datatype not in (0, 2):
        continue
    wires[info.name].insert(top.shapes(index))
    if not wanted_nets:
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id in wanted_nets:
            fix_wire_shapes.insert(shape.polygon)
            found_nets.add(wanted_nets[shape.prop_id])
missing = sorted(fix_nets - found_nets)
if missing:
    fail(f"{len(missing)} listed nets have no wire in {layout_def}, such as {missing[0]}")
print(f"picture: {len(found_cells)} cells and {len(found_nets)} nets highlighted")

# LAYOUT DRAWING
# A layer's share of each pixel is its opacity there, so that the cells show through the wiring.
image = numpy.zeros((rows, columns, 3))
paint(numpy.ones((rows, columns)), "#0b0e13")
paint(coverage(pya.Region(die)), "#151a21")
paint(coverage(logic), "#98a4b4")

macro_area = coverage(macros) > 0.5
macro_inner = coverage(macros.sized(-3 * scale)) > 0.5
paint(macro_area * 1.0, "#24445a")
paint((macro_area & ~macro_inner) * 1.0, "#b8d4e6")

palette = {"M1": ("#4f7cff", 1.2), "M2": ("#ff3b3b", 1.4), "M3": ("#2ee06e", 1.3), "M4": ("#00b4ff", 1.1),
           "M5": ("#ff40d0", 1.1), "M6": ("#ffa020", 1.0), "M7": ("#9a6bff", 1.2)}
for metal in metals:
    color, gain = palette[metal]
    paint(numpy.minimum(coverage(wires[metal]) * gain, 0.7), color)

# HIGHLIGHT
# The fix's cells and wires are far thinner than a pixel, so they are widened to three pixels, edged in
# black, and each group of cells within 10 um is ringed.
if found_cells or found_nets:
    wire_mask = grow(coverage(fix_wire_shapes) > 0, 1)
    cell_mask = grow(coverage(fix_cell_shapes) > 0, 1)
    paint(grow(wire_mask | cell_mask, 2) * 1.0, "#000000")
    paint(wire_mask * 1.0, "#ffe600")
    paint(cell_mask * 1.0, "#ffffff")

    reach = 10000
    ys, xs = numpy.mgrid[0:rows, 0:columns]
    ring = numpy.zeros((rows, columns), dtype=bool)
    for group in fix_cell_shapes.sized(reach).merged().each():
        box = group.bbox().enlarged(-reach, -reach)
        centre_x = (box.center().x - origin.x) / scale
        centre_y = rows - (box.center().y - origin.y) / scale
        radius = max(0.5 * (box.width() ** 2 + box.height() ** 2) ** 0.5 / scale + 10, 18)
        ring |= numpy.abs(numpy.hypot(xs - centre_x, ys - centre_y) - radius) < 1.6
    paint(grow(ring, 2) * 1.0, "#000000")
    paint(ring * 1.0, "#ffe600")

# PNG
pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
raw = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: {columns} x {rows} pixels at {scale / 1000:.3f} um a pixel, written to {output} "
      f"in {time.time() - started:.0f} s")
