include = ["signoff/ddm_demux_1600.limits.toml", "signoff/bumps.toml"]
design = "build/g1600/design.json"

[vars]
release = "build/eco1"
grade = "build/g1600"

# The grade is synthesized and laid out afresh from the patched copy of release 1.1.
[files]
synth = "$grade/synth/ddm_demux.v"
def = "$grade/results/final.def"
gds = "$grade/results/final.gds"

# FROZEN
[frozen]
start = "$release/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.6 GHz grade drops into the place of release 1.1 in the chip, so its ports, pin positions, pin order and outline are those of release 1.1's final layout"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func_1600.sdc"]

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
