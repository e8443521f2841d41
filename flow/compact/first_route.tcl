source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]

load_stage 4_3_placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $reports/4_placed
file mkdir $reports

# FIRST GLOBAL ROUTE
# The router's first pass alone, without its passes of rip-up and reroute, so that the congestion report
# shows where the placed design asks for more tracks than the layers hold.
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $reports/first_route.rpt -verbose
