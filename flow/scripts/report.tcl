source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage $::env(REPORT_STAGE)
set ::clock_tree_built 1
load_stage $stage {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
if {[llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getWire }] NULL]]} {
    read_extracted_wires $stage
    set parasitics extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set reports $reports/$stage
file mkdir $reports

# CLOCK ARRIVALS
# Each group's earliest and latest register against the mean of all registers of its clock, late at SS and
# early at FF. The port registers must stay within 5% of the period of that mean, and the SRAM clock pins are
# given against the lane registers, whose gather path they start.
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc group_line {name pins reference} {
    set line [format "%-26s %6d" $name [llength $pins]]
    foreach property {arrival_max_rise arrival_min_rise} {
        set times [lmap pin $pins { get_property $pin $property }]
        set centre [mean [lmap pin $reference { get_property $pin $property }]]
        append line [format " %8.1f %8.1f" \
            [expr {[tcl::mathfunc::min {*}$times] - $centre}] [expr {[tcl::mathfunc::max {*}$times] - $centre}]]
    }
    return $line
}

proc input_registers {ports} {
    set cells [lsort -unique [lmap pin [get_fanout -from [get_ports $ports] -endpoints_only] {
        get_full_name [get_property $pin instance]
    }]]
    get_pins -of_objects [get_cells $cells] -filter "is_register_clock == 1"
}

proc output_registers {ports} {
    lsearch -all -inline -exact -not [lmap pin [get_fanin -to [get_ports $ports] -startpoints_only] {
        expr {[get_property $pin is_register_clock] ? $pin : ""}
    }] ""
}

set register_pins(core_clk) {}
set register_pins(ring_clk) {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_pins [get_pins [$inst getName]/clk]
        continue
    }
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set clock [lmap found [get_property $pin clocks] { get_name $found }]
    if {[info exists register_pins($clock)]} { lappend register_pins($clock) $pin }
}
set core $register_pins(core_clk)
set ring $register_pins(ring_clk)
set lanes [get_pins -of_objects [get_cells u_band_rotate.lanes*] -filter "name == CLK"]

set handle [open $reports/clock.txt w]
puts $handle [format "%-26s %6s %8s %8s %8s %8s" group pins "SS min" "SS max" "FF min" "FF max"]
puts $handle [group_line "core_clk registers" $core $core]
puts $handle [group_line "cube inputs" [input_registers {cube_tdata* cube_tuser* cube_tvalid cube_tlast}] $core]
puts $handle [group_line "candidate inputs" [input_registers {cand_data* cand_valid}] $core]
puts $handle [group_line "result ready input" [input_registers res_tready] $core]
puts $handle [group_line "ready outputs" [output_registers {cube_tready cand_ready}] $core]
puts $handle [group_line "result outputs" [output_registers {res_tdata* res_tvalid res_tlast}] $core]
puts $handle [group_line "lane registers" $lanes $core]
puts $handle [group_line "SRAM clock pins" $macro_pins $lanes]
puts $handle [group_line "ring_clk registers" $ring $ring]
puts $handle [group_line "ring inputs" [input_registers {ring_in_data* ring_in_valid}] $ring]
puts $handle [group_line "ring outputs" [output_registers {ring_out_data* ring_out_valid}] $ring]
puts $handle "\nparasitics: $parasitics"
puts $handle [format "mean arrival (ps): core_clk %.1f SS late, %.1f FF early; ring_clk %.1f SS late, %.1f FF early" \
    [mean [lmap pin $core { get_property $pin arrival_max_rise }]] [mean [lmap pin $core { get_property $pin arrival_min_rise }]] \
    [mean [lmap pin $ring { get_property $pin arrival_max_rise }]] [mean [lmap pin $ring { get_property $pin arrival_min_rise }]]]
close $handle
report_clock_skew -digits 1 > $reports/skew.txt

# TIMING
report_checks -path_delay max -scenes SS -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -scenes SS -group_path_count 2000 -format end -digits 1 > $reports/setup_ends.txt
set handle [open $reports/summary.txt w]
puts $handle "stage $stage, parasitics: $parasitics"
close $handle
report_worst_slack -max -digits 1 >> $reports/summary.txt
report_wns -digits 1 >> $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt
