source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Physical cells carry no logic, and the equivalence check has no model for them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
