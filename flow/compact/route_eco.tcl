source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]

set ::clock_tree_built 1
load_stage 6_route {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAST VIOLATIONS
# The last few paths below the margin are repaired on freshly extracted wires and their nets routed again.
read_extracted_wires 6_route
note_places

# Repair weighs area against slack and can stop without a change on a few endpoints, so area is given
# less weight here.
global_route -start_incremental
set_opt_config -area_per_period $eco_area_per_period
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
keep_slvt_budget $slvt_share_layout

# THRESHOLD SWAPS
# Where repair finds no sizing or buffering that pays, the LVT and RVT cells of each path under the margin,
# its capture flop included, go to their SLVT twins. A twin has the same footprint and pins, so the routing
# stays as it is. Clock cells are left alone, since the tree was balanced with them.
proc slvt_twin {inst} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} { return "" }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "output"} { return "" }
    }
    lindex [get_lib_cells */${stem}SL] 0
}

set swapped 0
for {set round 0} {$round < 5} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    foreach path $paths {
        foreach point [get_property $path points] {
            set inst [get_property [get_property $point pin] instance]
            if {$inst eq ""} continue
            set twin [slvt_twin $inst]
            if {$twin eq ""} continue
            replace_cell $inst $twin
            incr swapped
        }
    }
}
puts "eco: $swapped cells to SLVT on paths under $eco_setup_margin ps"
report_worst_slack -max -digits 1
keep_slvt_budget $slvt_share_max
detailed_placement

release_moved_wires
global_route -end_incremental

# The router refuses to write its report through a symbolic link, and the results folder may lie behind one.
detailed_route -output_drc [file normalize $results/6_3_eco_drc.rpt] -verbose 1

save_stage 6_3_eco
