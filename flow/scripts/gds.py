import os
import sys

import pya


# The viewer ends with 0 on sys.exit with a message, so a failure prints and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# INPUTS
results = os.environ["GDS_RESULTS"]
inputs = {"tech": [], "lef": [], "cells": [], "macro": []}
with open(os.path.join(results, "final_gds_inputs.txt")) as handle:
    for line in handle:
        kind, value = line.split(maxsplit=1)
        inputs[kind].append(value.strip())

# MERGE
# The standard cells come from their own layouts. The platform has no layout of the SRAM macro, so its cell
# stays empty in the GDS, as in a stock block, and any other empty cell fails.
technology = pya.Technology()
technology.load(inputs["tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = inputs["lef"]
config.macro_layout_files = inputs["cells"]
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.top_cell()
if top is None or top.name != "ddm_demux":
    fail(f"the top cell is {top.name if top else 'missing'}, not ddm_demux")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in inputs["macro"]]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

layout.write(os.path.join(results, "final.gds"))
print(f"gds: {layout.cells()} cells written to {os.path.join(results, 'final.gds')}")
