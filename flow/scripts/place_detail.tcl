source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 4_2_stitched
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# Every port gets its own buffer next to the pin, and wide nets such as scan_en get a buffer tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design_with_scan 0
repair_timing -setup
keep_slvt_budget $slvt_share_layout

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

save_stage 4_3_placed
