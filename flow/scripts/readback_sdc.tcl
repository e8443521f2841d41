source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

set corner $::env(READBACK_CORNER)
set views $::env(READBACK_DIR)
set mode $::env(READBACK_MODE)

foreach lib $libs($corner) { read_liberty $lib }
read_verilog $views/$design_top.v
link_design $design_top
read_spef $views/${design_top}_$corner.spef

# The log between these two lines must hold no warning or error.
puts "readback: sdc begin"
read_sdc $views/${design_top}_$mode.sdc
puts "readback: sdc end"
set_propagated_clock [all_clocks]

# TIMING
set check [expr {$corner eq "FF" ? "min" : "max"}]
report_worst_slack -$check -digits 1
foreach {group ports} [list inputs [all_inputs] outputs [all_outputs]] {
    set from [expr {$group eq "inputs" ? "-from" : "-to"}]
    set paths [find_timing_paths $from $ports -path_delay $check -group_path_count 1]
    if {[llength $paths]} {
        puts "readback: $mode $corner worst $check slack at the $group [format %.1f [get_property [lindex $paths 0] slack]] ps"
    }
}
check_setup -unconstrained_endpoints
