source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

read_lef $tech_lef
read_lef $::env(READBACK_LEF)

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { error "readback: no macro $design_top in $::env(READBACK_LEF)" }
set width [$master getWidth]
set height [$master getHeight]
set tech [[ord::get_db] getTech]

proc clearance {layer} {
    # The spacing table's last entry, for the widest metal at the longest parallel run.
    set big 100000000
    $layer getSpacing $big $big
}

proc gap {a b} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]
    expr {hypot($dx, $dy)}
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set obstructions [$master getObstructions]
set shapes 0
set failed 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            incr shapes
            set problems {}

            set needed [clearance $layer]
            foreach obs $obstructions {
                set other [$obs getTechLayer]
                if {$other eq "NULL"} continue
                if {[$other getName] eq [$layer getName]} {
                    if {[gap $box $obs] < $needed} { lappend problems "obstruction within [expr {$needed / 1000.0}] um on [$layer getName]" }
                } elseif {!$signal && [$other getNumber] > [$layer getNumber]} {
                    if {[overlaps $box $obs]} { lappend problems "covered by an obstruction on [$other getName]" }
                }
            }

            if {$signal} {
                if {!([$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height)} {
                    lappend problems "off the block's edge"
                }
            } elseif {[$layer getName] ne "M9"} {
                lappend problems "supply shape below M9"
            }

            if {[llength $problems]} {
                incr failed
                if {$failed <= 20} { puts "readback: $name [$layer getName] [$box xMin] [$box yMin]: [join [lsort -unique $problems] {, }]" }
            }
        }
    }
}

if {$shapes == 0} { error "readback: no pin shape in the abstract" }
puts "readback: lef [$master getMTermCount] pins, $shapes pin shapes, $failed unreachable"
if {$failed} { exit 1 }
