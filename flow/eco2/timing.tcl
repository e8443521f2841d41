source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]
source [file join [file dirname [file normalize [info script]]] change.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
set ::clock_tree_built 1

read_libraries $corner
read_db $::env(TIMING_DB)
foreach sdc $::env(TIMING_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $rc_file

# The connected change has no wires yet, so that stage and release 1.4 beside it are timed on wires
# estimated from the placement; the routed layouts on extracted wires.
if {[info exists ::env(TIMING_ESTIMATE)]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $extraction_rules
    set spef $reports/${stage}_${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
}

# WORST SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "timing: %s %s %s setup %.1f ps hold %.1f ps" $stage $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/${stage}_${mode}_${corner}_max.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/${stage}_${mode}_${corner}_min.txt

# PATHS OF THE CHANGE
# The three spare flops and the read bit's flop, found from the fix's table in the fixed layout.
if {[info exists ::env(TIMING_TABLE)]} {
    set flops {}
    set handle [open $::env(TIMING_TABLE)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\S+\s+(spare_c[0-9]+_(ring)?flop_[0-9]+)\s} $line -> flop]} { lappend flops $flop }
    }
    close $handle
    if {[llength $flops] != 3} { error "timing: [llength $flops] spare flops in $::env(TIMING_TABLE), not 3" }
    set ends [get_pins [concat [lmap flop $flops { string cat $flop /D }] [list "${change_read_flop}*/D"]]]
    set starts [get_cells $flops]
    foreach {delay kind} {max setup min hold} {
        set into [lindex [find_timing_paths -path_delay $delay -to $ends -group_path_count 1 -sort_by_slack] 0]
        set out [lindex [find_timing_paths -path_delay $delay -from $starts -group_path_count 1 -sort_by_slack] 0]
        puts [format "timing: %s %s %s %s into the change %.1f ps, from its flops %.1f ps" $stage $mode $corner $kind \
            [get_property $into slack] [get_property $out slack]]
        report_checks -path_delay $delay -to $ends -group_path_count 4 -format full_clock_expanded -digits 1 \
            > $reports/${stage}_${mode}_${corner}_change_$delay.txt
        report_checks -path_delay $delay -from $starts -group_path_count 4 -format full_clock_expanded -digits 1 \
            >> $reports/${stage}_${mode}_${corner}_change_$delay.txt
    }

    # The status copy of the new bit, under the fix's exception in func mode.
    set copy [lindex [find_timing_paths -path_delay max -from [get_cells [lindex $flops 1]] -to [get_pins [lindex $flops 2]/D] \
        -group_path_count 1 -sort_by_slack] 0]
    if {$copy ne ""} {
        puts [format "timing: %s %s %s status copy of the new bit %.1f ps" $stage $mode $corner [get_property $copy slack]]
        report_checks -path_delay max -from [get_cells [lindex $flops 1]] -to [get_pins [lindex $flops 2]/D] \
            -format full_clock_expanded -digits 1 > $reports/${stage}_${mode}_${corner}_copy.txt
    }
}
