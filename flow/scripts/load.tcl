source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
source [file join [file dirname [file normalize [info script]]] vt_budget.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
file mkdir $results $reports

proc read_libraries {corner} {
    foreach lib $::libs($corner) { read_liberty $lib }
}

proc load_stage {stage} {
    read_libraries SS
    read_db $::results/$stage.odb
    read_sdc $::sdc_file
    source $::rc_file
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
}
