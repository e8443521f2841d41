source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set spares [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*]]
if {!$spares} { error "picture: no spare cell in $::env(PICTURE_DEF)" }
puts "picture: $spares spare cells"

# The spare clusters are highlighted among the placed cells. Wires and fill are left out, or the clusters
# would not show at the picture's scale.
set view [list \
    "gui::fit" \
    "gui::set_display_controls {Nets/*} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "gui::set_display_controls {Heat Maps/Placement Density} visible false" \
    "select -type Inst -name spare_* -highlight 3" \
    "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)"]
gui::show [join $view "; "] false
