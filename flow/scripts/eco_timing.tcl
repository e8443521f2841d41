source [file join [file dirname [file normalize [info script]]] load.tcl]

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
set ::clock_tree_built 1

read_libraries $corner
read_db $::env(TIMING_DB)
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $rc_file
extract_parasitics -ext_model_file [lindex $extraction_rules 0]
set spef $reports/${stage}_${mode}_$corner.spef
write_spef $spef
read_spef $spef

# WORST SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "timing: %s %s %s setup %.1f ps hold %.1f ps" $stage $mode $corner $setup $hold]

# PATHS THROUGH THE CHANGE
# The D pins of the changed counters, in both releases.
set ends [get_pins -hierarchical -quiet {u_cfg_cdc.dropped*/D u_cfg_cdc.frame_errors*/D}]
if {![llength $ends]} { error "timing: no counter register found" }
puts "timing: $stage $mode $corner counter D pins: [llength $ends]"
report_checks -to $ends -path_delay max -format full -digits 1 > $reports/${stage}_${mode}_${corner}_counters_max.txt
report_checks -to $ends -path_delay min -format full -digits 1 > $reports/${stage}_${mode}_${corner}_counters_min.txt
foreach delay {max min} {
    set file [open $reports/${stage}_${mode}_${corner}_counters_$delay.txt]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} { error "timing: no $delay path to the counters" }
    puts [format "timing: %s %s %s counters %s %s ps" $stage $mode $corner $delay $slack]
}
