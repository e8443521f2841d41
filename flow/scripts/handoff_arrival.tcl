source [file join [file dirname [file normalize [info script]]] load.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)

read_libraries $corner
read_db $results/final.odb
read_spef $handoff/${design_top}_$corner.spef

# INSERTION DELAY
# The sign-off constraints of the mode count each port budget from the clock's arrival at one register
# near the mean: its early arrival in hold checks and its late one in setup checks. Both are read off an
# input's paths, where the external delay starts at that arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

proc reference_arrival {port path_delay} {
    set report $::results/handoff_path_${::mode}_$::corner.txt
    report_checks -from [get_ports $port] -path_delay $path_delay -format full -digits 3 > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $text -> delay time]} {
        error "handoff: no input external delay on the $path_delay path from $port"
    }
    expr {$time - $delay}
}

set arrival [open $results/handoff_arrival_${mode}_$corner.txt w]
foreach {clock port} {core_clk res_tready ring_clk ring_in_valid} {
    set early [reference_arrival $port min]
    set late [reference_arrival $port max]
    if {$early <= 0 || $late < $early} { error "handoff: implausible arrival of $clock: $early, $late" }
    puts $arrival [format "%s %.1f %.1f" $clock $early $late]
}
close $arrival
