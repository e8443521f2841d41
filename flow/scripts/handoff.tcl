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
    write_abstract_lef -bloat_occupied_layers $results/handoff_abstract.lef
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

# SRAM ARCS
# The SRAM's view is typical only, so a model arc from a port into an SRAM, or out of one to a port, is an
# estimate. Such ports are named in the model's comment.
set sram_cells [get_cells -filter "ref_name == fakeram7_256x256" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set resting {}
foreach path [find_timing_paths -from [all_inputs] -to $sram_inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend resting [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -through $sram_outputs -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend resting [get_full_name [get_property $path endpoint]]
}
set resting [lsort -unique $resting]
puts "handoff: [llength $sram_cells] SRAMs, [llength $resting] ports with arcs through one"
if {[llength $sram_cells] == 0} { error "handoff: no SRAM found" }

if {[llength $resting]} {
    set note "Arcs of these ports pass through an SRAM, whose timing view is typical only, and are estimates: $resting"
} else {
    set note "No arc of this model passes through an SRAM, so none rests on the SRAM's typical-only timing view.\
        Every corner holds the block's cells at that corner, without the block's OCV derate."
}
set model $handoff/${design_top}_$corner.lib
set file [open $model]
set text [read $file]
close $file
if {![regsub {comment : "";} $text "comment : \"$note\" ;" text]} { error "handoff: no library comment in $model" }
set file [open $model w]
puts -nonewline $file $text
close $file
