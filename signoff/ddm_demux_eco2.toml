include = ["signoff/ddm_demux_compact.limits.toml", "signoff/bumps_compact.toml"]
design = "build/eco2/src/design.json"

[vars]
spares = "build/spares"
eco = "build/eco2"

# The fix's netlist is proved against the synthesis of its patched copy, and its layout is release 1.4's
# routed layout with spare cells connected and the changed nets routed again.
[files]
synth = "$eco/synth/ddm_demux.v"
def = "$eco/results/final.def"
gds = "$eco/results/final.gds"

# FROZEN
# Each layer that the list names is held to release 1.4's wires, vias and fill. The fix's route changed
# M1 to M7 and V1 to V6, so the list holds the rest: V7, whose vias join M7 to the M8 grid, and M8 to M9.
# The grid's own wiring on M1 to M7 is held by the project's supply check (make eco2-grid).
[frozen]
start = "$spares/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.5 is a metal-only fix on the taped-out release 1.4: every cell, fill cell and clock tree cell stays in its place and the ports, pins and outline are those of release 1.4, so only the signal wiring may change"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/func_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
# The kit's own model ORs a write into the old word and keeps the last read on an
# idle port, which would hide a missing read mask in the banks.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "ring_rst_n"]
reason = "scan mode passes the reset pins around the synchronizers, and the tester holds them while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.status_req", "u_cfg_cdc.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_hold", "u_cfg_cdc.snapshot", "spare_c030_flop_0"]
reason = "holding registers change only while request and acknowledge are both low, and the far side copies them once it has seen the request through its synchronizer; spare_c030_flop_0 is the snapshot's new losses bit in the fixed layout"

# FIX TARGETS
# The change takes 21 spare gates and 3 spare flops, whose 21 outputs are new nets. It changes 43 nets of
# release 1.4: 18 ring inputs after their buffers, the fill and copy enables, the two loss events, the read
# bit's old next state, two reset taps, the three spare flops' scan outputs and the tie nets that the spares'
# inputs leave. That is 64 nets, and at most twice as many may be routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 128
