source [file join [file dirname [file normalize [info script]]] load.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_libraries $corner
read_db $results/final.odb
source $rc_file

# ABSTRACT AND NETLISTS
# These do not depend on the corner, so only the slow corner's session writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
    write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $handoff/$design_top.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff/${design_top}_pg.v
}

# PARASITICS
# The slow and fast corners are handed over as SPEF. ASAP7 has one set of extraction rules, so both files
# hold the same wires, and the typical model takes the extraction without a file.
if {$corner in {SS FF}} {
    set spef $handoff/${design_top}_$corner.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
} else {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner $handoff/${design_top}_$corner.lib
