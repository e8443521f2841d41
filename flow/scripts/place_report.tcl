source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 4_3_placed
set reports $reports/4_placed
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $reports/setup_ends.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_wns -digits 1 >> $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area >> $reports/summary.txt

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
