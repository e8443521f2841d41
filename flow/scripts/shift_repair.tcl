source [file join [file dirname [file normalize [info script]]] load.tcl]

# SHIFT MODE
set ::clock_tree_built 1
set sdc_file $::env(FLOW_SHIFT_SDC)
load_stage 6_1_route {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extracted_wires 6_1_route
note_places

global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement

release_moved_wires
global_route -end_incremental

# The router refuses to write its report through a symbolic link, and the results folder may lie behind one.
detailed_route -output_drc [file normalize $results/6_2_shift_drc.rpt] -verbose 1

save_stage 6_2_shift
