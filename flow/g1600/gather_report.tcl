source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $results/$stage.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $results/$stage.spef
set reports $reports/$stage
file mkdir $reports

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc worst {paths} {
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

set lanes [get_pins -of_objects [get_cells u_band_rotate.lanes*] -filter "name == CLK"]
set lane_d [get_pins -of_objects [get_cells u_band_rotate.lanes*] -filter "name == D"]
set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
set lane_arrival [mean [lmap pin $lanes { get_property $pin $property }]]

# GATHER BY BANK
# The lead is the lane registers' mean arrival less the bank's. The selects are the read_a and read_b
# registers, whose outputs gate the macros' read data in the read combine.
set handle [open $reports/gather_$corner.txt w]
puts $handle [format "stage %s, corner %s, lane registers' mean arrival %.1f ps" $stage $corner $lane_arrival]
if {$corner eq "SS"} {
    puts $handle [format "%-6s %10s %10s %14s %14s" bank "SRAM lead" "select lead" "SRAM setup" "select setup"]
} else {
    puts $handle [format "%-6s %10s %10s %14s %16s" bank "SRAM lead" "select lead" "select hold" "select to energy"]
}
for {set bank 0} {$bank < 8} {incr bank} {
    set macros [get_cells "u_bank_$bank.u_sram_*.u_macro"]
    set macro_clocks [get_pins -of_objects $macros -filter "name == clk"]
    set selects [get_cells "u_bank_$bank.read_a* u_bank_$bank.read_b*"]
    set select_clocks [get_pins -of_objects $selects -filter "name == CLK"]
    set sram_lead [expr {$lane_arrival - [mean [lmap pin $macro_clocks { get_property $pin $property }]]}]
    set select_lead [expr {$lane_arrival - [mean [lmap pin $select_clocks { get_property $pin $property }]]}]
    if {$corner eq "SS"} {
        set sram [find_timing_paths -from $macros -to $lane_d -path_delay max -group_path_count 1]
        set select [find_timing_paths -from $selects -to $lane_d -path_delay max -group_path_count 1]
        puts $handle [format "%-6s %10.1f %10.1f %14s %14s" $bank $sram_lead $select_lead [worst $sram] [worst $select]]
    } else {
        set energy [get_pins -of_objects [get_cells "u_bank_$bank.u_energy.*"] -filter "name == D"]
        set hold [find_timing_paths -from $selects -path_delay min -group_path_count 1]
        set into_energy [find_timing_paths -from $selects -to $energy -path_delay min -group_path_count 1]
        puts $handle [format "%-6s %10.1f %10.1f %14s %16s" $bank $sram_lead $select_lead [worst $hold] [worst $into_energy]]
    }
}
close $handle
