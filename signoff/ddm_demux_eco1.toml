include = ["signoff/ddm_demux.limits.toml", "signoff/bumps.toml"]
design = "build/eco1/src/design.json"

[vars]
release = "build/flow"
eco = "build/eco1"

# The ECO's netlist is proved against the synthesis of the patched copy, and its layout
# is the release 1.0 layout edited by the ECO stage.
[files]
synth = "$eco/synth/ddm_demux.v"
def = "$eco/results/final.def"
gds = "$eco/results/final.gds"

# FROZEN
[frozen]
start = "$release/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes only the loss counters' next state, as a functional ECO on the routed release 1.0 layout"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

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
from = ["u_cfg_cdc.cfg_hold", "u_cfg_cdc.snapshot"]
reason = "holding registers change only while request and acknowledge are both low, and the far side copies them once it has seen the request through its synchronizer"

# ECO TARGETS
# Each counter needs four OR gates to see a low bit among its 16, one gate to join that with the reset,
# and one OR at each of its 16 D pins: 42 cells for the two. The nets routed again are their 42 outputs,
# the 32 register outputs that the OR gates read, the 32 old next-state nets that now end at an OR, and
# the two reset taps. Nothing of release 1.0 is removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "nets_rerouted"
max = 108

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
