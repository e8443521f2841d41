source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 6_2_shift {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
# The estimates before routing and the extracted wires differ by some picoseconds on each path, so the
# functional misses that remain after routing are repaired here and the touched nets are routed again.
read_extracted_wires 6_2_shift
note_places

global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup
detailed_placement

release_moved_wires
global_route -end_incremental

# The router refuses to write its report through a symbolic link, and the results folder may lie behind one.
detailed_route -output_drc [file normalize $results/6_route_drc.rpt] -verbose 1

save_stage 6_route
