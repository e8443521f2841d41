source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]

read_db $results/6_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
# The south band under the south macro row, and the outer and inner halves of that row east of the centre
# column, where the result bus may cross banks 6 and 7 on M6. Each is taken from the placed macros.
set south_y 1e12
set east_x 1e12
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set south_y [expr {min($south_y, [$box yMin])}]
    set height [$box dy]
    if {[$box xMin] > [$die xMax] / 2} { set east_x [expr {min($east_x, [$box xMin])}] }
}
set regions [list \
    [list "south band" [$die xMin] [$die yMin] [$die xMax] $south_y] \
    [list "banks 6 and 7, outer half" $east_x $south_y [$die xMax] [expr {$south_y + $height / 2}]] \
    [list "banks 6 and 7, inner half" $east_x [expr {$south_y + $height / 2}] [$die xMax] [expr {$south_y + $height}]]]

# WIRE BY LAYER
# Routed signal wire whose midpoint lies in a region, against the tracks that the layer has there.
set used [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach region $regions {
            lassign $region name x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dict incr used "$name,[[$shape getTechLayer] getName]" [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    puts [format "%s, %.1f x %.1f um" $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set across [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $y1 - $y0 : $x1 - $x0}]
        set along [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
        set tracks [expr {double($across) / [$tech_layer getPitch]}]
        set length [expr {[dict exists $used "$name,$layer"] ? [dict get $used "$name,$layer"] : 0}]
        puts [format "  %s %-10s %8.0f um of wire on %5.0f tracks, %4.1f%%" $layer [string tolower [$tech_layer getDirection]] \
            [expr {double($length) / $dbu}] $tracks [expr {100.0 * $length / ($tracks * $along)}]]
    }
}
