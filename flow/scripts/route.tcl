source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
load_stage 5_cts {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $reports/6_route
file mkdir $reports

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design_with_scan 0
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
keep_slvt_budget $slvt_share_layout
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# DETAILED ROUTE
# The router refuses to write its report through a symbolic link, and the results folder may lie behind one.
detailed_route -output_drc [file normalize $results/6_1_route_drc.rpt] -verbose 1

save_stage 6_1_route
