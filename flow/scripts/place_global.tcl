source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 3_scan
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# RESULT CLOCK GATE
# The clock gate of the result pin registers takes res_tready at its enable, so it is fixed in the rows next
# to that pin before the placer spreads its loads along the result pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fed_by_port {net port depth} {
    if {$net eq "NULL" || $depth < 0} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [fed_by_port [$input getNet] $port [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

set gate NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [fed_by_port [[$inst findITerm ENA] getNet] res_tready 4]} {
        set gate $inst
    }
}
if {$gate eq "NULL"} { error "place: no clock gate takes res_tready at its enable" }

set pin_box [[lindex [[$block findBTerm res_tready] getBPins] 0] getBBox]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set width [[$gate getMaster] getWidth]
set height [[$gate getMaster] getHeight]
set y [expr {[$core yMin] + 2 * $row_height}]
set x0 [expr {[$core xMin] + $site_width * (([$pin_box xMin] - [$core xMin]) / $site_width)}]
set nearby {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {abs([$box xMin] - $x0) < 20 * $dbu && abs([$box yMin] - $y) < 2 * $row_height} {
        lappend nearby [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x [expr {$x0 + $step * $site_width}]
    set free 1
    foreach box $nearby {
        lassign $box u0 v0 u1 v1
        if {$x < $u1 && $u0 < $x + $width && $y < $v1 && $v0 < $y + $height} { set free 0 }
    }
    if {$free} break
}
if {!$free} { error "place: no free site for [$gate getName] beside res_tready" }
$gate setLocation $x $y
$gate setOrient [$row getOrient]
$gate setPlacementStatus FIRM
puts "place: [$gate getName] fixed at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save_stage 4_1_global
