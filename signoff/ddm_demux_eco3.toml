include = ["signoff/ddm_demux_compact.limits.toml", "signoff/bumps_compact.toml"]
design = "build/eco3/src/design.json"

[vars]
spares = "build/spares"
eco = "build/eco3"

# Release 1.6 is the patched copy synthesized afresh and laid out by the spare-cell base's flow in release 1.3's
# die.
[files]
synth = "$eco/synth/ddm_demux.v"
def = "$eco/results/final.def"
gds = "$eco/results/final.gds"

# FROZEN
[frozen]
start = "$spares/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5 in the cost-reduced chip, whose cube fabric is pinned to the pin table of release 1.3 that releases 1.4 and 1.5 kept, so the ports, the pin shapes, their order and the outline stay those of release 1.4"

# MODES
# Each mode adds the SRAM's corner derates to the release's constraints, and func bounds the new losses
# bit's status copy.
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/func_eco3.sdc", "flow/constraints/sram_corners.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/sram_corners.sdc"]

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
from = ["u_cfg_cdc.cfg_hold", "u_cfg_cdc.snapshot", "u_cfg_cdc.snapshot_new_losses"]
reason = "holding registers change only while request and acknowledge are both low, and the far side copies them once it has seen the request through its synchronizer; snapshot_new_losses is the snapshot's new losses bit, which the ring side takes into new_losses under the same status load"
