include = ["signoff/ddm_demux_compact.limits.toml", "signoff/bumps_compact.toml"]
design = "build/eco1/src/design.json"

[vars]
release = "build/eco1"
compact = "build/compact"

# The compact derivative is synthesized and laid out afresh from the patched copy of release 1.1.
[files]
synth = "$compact/synth/ddm_demux.v"
def = "$compact/results/final.def"
gds = "$compact/results/final.gds"

# FROZEN
[frozen]
start = "$release/results/final.def"
keep = ["ports", "pin_order"]
reason = "the cost-reduced chip abuts its cube fabric to the compact derivative's south edge and pins the fabric to the derivative's pin table, so the ports, their edges and their order stay those of release 1.1 while the positions and the outline are new"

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
