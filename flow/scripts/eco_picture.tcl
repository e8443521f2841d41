source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# AREA
# The ECO's cells, found by their prefix, with a margin of a few rows around them.
set prefix $::env(PICTURE_PREFIX)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} { error "picture: no instance named ${prefix}*" }
set margin 3.0
set x0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] / double($units) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] / double($units) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] / double($units) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] / double($units) + $margin}]
puts "picture: [llength $boxes] cells in $x0 $y0 $x1 $y1"

# The new cells are highlighted. Wires, power rails and fillers are left out, so that the cells show.
set view [list \
    "gui::set_display_controls {Nets/*} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "select -type Inst -name ${prefix}* -highlight 0" \
    "save_image -area {$x0 $y0 $x1 $y1} -resolution 0.015 $::env(PICTURE_PNG)"]
gui::show [join $view "; "] false
