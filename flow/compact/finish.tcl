source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]

read_libraries SS
read_db $results/6_3_eco.odb

# FILL
filler_placement $fill_cells
check_placement -verbose

save_stage final

# GDS INPUTS
# The layout merge runs in another tool, which takes the platform's files and the macro names from this list.
set handle [open $results/final_gds_inputs.txt w]
puts $handle "tech $layout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $handle "lef $lef" }
foreach gds $cell_gds { puts $handle "cells $gds" }
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
}
foreach macro [lsort -unique $macros] { puts $handle "macro $macro" }
close $handle
