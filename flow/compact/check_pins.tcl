source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item ok detail} {
    if {$ok} {
        puts "pass  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr ::failures
    }
}

# DIE AREA
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
verdict die_area [expr {$width * $height <= $die_area_max}] \
    [format "%.2f x %.2f um, %.0f um2, at most %.0f" $width $height [expr {$width * $height}] $die_area_max]

# CONTROL PINS
# The valid, last and ready pins of the cube, candidate and result interfaces stay within the centre column,
# between the west and the east banks, where the fabric's control logic meets them.
set west_edge 0
set east_edge [$die xMax]
set middle [expr {[$die xMax] / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} { set west_edge [expr {max($west_edge, [$box xMax])}] }
    if {[$box xMin] >= $middle} { set east_edge [expr {min($east_edge, [$box xMin])}] }
}
set outside {}
set found 0
foreach name {cube_tvalid cube_tlast cube_tready cand_valid cand_ready res_tvalid res_tlast res_tready} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend outside "$name unplaced"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $west_edge || $x > $east_edge} { lappend outside [format "%s at %.2f" $name [expr {double($x) / $dbu}]] }
    incr found
}
verdict control_pins [expr {$found == 8 && ![llength $outside]}] \
    [format "8 control pins within the centre column, %.2f to %.2f um%s" [expr {double($west_edge) / $dbu}] \
        [expr {double($east_edge) / $dbu}] [expr {[llength $outside] ? ", outside: [join $outside {, }]" : ""}]]

puts "check_pins: $failures failed"
exit [expr {$failures ? 1 : 0}]
