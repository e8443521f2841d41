include = ["signoff/ddm_demux_compact.limits.toml", "signoff/bumps_compact.toml"]
design = "build/eco1/src/design.json"

[vars]
compact = "build/compact"
spares = "build/spares"

# The base's netlist is release 1.3's synthesized netlist; its layout adds the spare clusters.
[files]
synth = "$spares/synth/ddm_demux.v"
def = "$spares/results/final.def"
gds = "$spares/results/final.gds"

# FROZEN
[frozen]
start = "$compact/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base replaces release 1.3 in the cost-reduced chip, whose cube fabric is pinned to release 1.3's pin table, so the ports, the pin shapes, their order and the outline stay those of release 1.3"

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
