source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(ECO_START)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
puts "eco: start database read, [llength [$block getInsts]] instances"

# QUERIES
# Names in the database keep the netlist's escapes, so they are compared without backslashes.
proc plain {name} { string map [list "\\" ""] $name }

# Registers by their RTL name, the part of the instance name before the mapping suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
}

proc find_register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name" }
    return [dict get $::registers $name]
}

proc find_bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits [find_register "$name\[$bit\]"] }
    return $bits
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] drives no net"
}

proc input_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# Combinational cells between registers and the D pins of the given registers.
proc d_cone {registers} {
    set cone [dict create]
    set front [lmap register $registers { [input_iterm $register D] getNet }]
    set seen [dict create]
    while {[llength $front]} {
        set front [lassign $front net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend front [$input getNet] }
            }
        }
    }
    return $cone
}

# NEW LOGIC
# The counters count up through a ripple of AND gates from their event, so an enable gated by "every bit
# is 1" in front of that ripple missed setup by 58 ps at SS. The ECO forces each bit's next state to 1
# instead, with an OR at its D pin, when every bit is 1 and the core reset is low: a full counter then
# stays full with or without an event, and the reset still clears it. No start cell changes function, and
# the scan chains, which reach the registers at SI, stay those of release 1.0.
set added {}
set touched [dict create]

proc add_cell {master name} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {inst pin net} {
    if {[$net getWire] ne "NULL"} { dict set ::touched [$net getName] $net }
    [input_iterm $inst $pin] connect $net
}

# A new cell is named after its output net with the instance prefix, since a netlist reader may refuse a
# cell and a net of the same name.
proc add_gate {master name inputs} {
    set inst [add_cell $master u_$name]
    set net [add_net $name]
    [input_iterm $inst Y] connect $net
    foreach {pin input} $inputs { connect $inst $pin $input }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The core reset, active high, leaves the reset synchronizer's bypass select and reaches the counters
# through a chain of inverters and buffers. The tap is the active-high net of that chain, inside the
# counter's next-state cone, that lies nearest the counter.
proc reset_tap {cone registers} {
    set points [lmap register $registers { centre $register }]
    set middle [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    set source [[input_iterm [$::block findInst u_core_reset_sync.u_bypass] Y] getNet]
    set best $source
    set best_distance [distance [centre [$::block findInst u_core_reset_sync.u_bypass]] $middle]
    set front [list $source 0]
    while {[llength $front]} {
        set front [lassign $front net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![dict exists $cone [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF)} $master -> kind]} continue
            set next [[input_iterm $inst Y] getNet]
            set next_inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
            lappend front $next $next_inverted
            if {!$next_inverted && [distance [centre $inst] $middle] < $best_distance} {
                set best $next
                set best_distance [distance [centre $inst] $middle]
            }
        }
    }
    return $best
}

proc saturate {counter} {
    set bits [find_bus "u_cfg_cdc.$counter" 16]
    set bit_n [lmap bit $bits { [input_iterm $bit QN] getNet }]
    set cone [d_cone $bits]
    set reset [reset_tap $cone $bits]

    # some bit low: three OR5 over bits 0 to 14, and an OR4 of those with bit 15
    set groups {}
    foreach group {0 1 2} {
        set inputs {}
        foreach pin {A B C D E} offset {0 1 2 3 4} { lappend inputs $pin [lindex $bit_n [expr {5 * $group + $offset}]] }
        lappend groups [add_gate OR5x1_ASAP7_75t_R eco1_${counter}_low_$group $inputs]
    }
    set low [add_gate OR4x1_ASAP7_75t_R eco1_${counter}_low \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $bit_n 15]]]

    # full and out of reset
    set full [add_gate NOR2x1_ASAP7_75t_R eco1_${counter}_full [list A $low B $reset]]

    # each next state forced high while full
    set index 0
    foreach bit $bits {
        set d [input_iterm $bit D]
        set next [$d getNet]
        dict set ::touched [$next getName] $next
        set held [add_gate OR2x2_ASAP7_75t_R eco1_${counter}_hold_$index [list A $next B $full]]
        $d disconnect
        $d connect $held
        incr index
    }
    puts "eco: $counter saturates, reset taken from [$reset getName], 16 next states held while full"
}

# Incremental routing follows every change from here on.
global_route -start_incremental

saturate dropped
saturate frame_errors

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[$iterm getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
}
global_connect

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to. The fillers near those places are taken
# out, every start cell is locked, and the legalizer moves only the new cells into the freed sites. Fillers
# that no new cell covers then go back under their own names and places, and new fillers close the gaps.
# An input counts its driver and the output its loads, each once, and a new cell that is not placed yet
# is left out.
proc anchors {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
            set cell [$other getInst]
            if {[lsearch -exact $::added $cell] >= 0 && [lsearch -exact $placed $cell] < 0} continue
            lappend others [centre $cell]
        }
        if {![llength $others]} continue
        lappend points [list [expr {[tcl::mathop::+ {*}[lmap p $others { lindex $p 0 }]] / [llength $others]}] \
            [expr {[tcl::mathop::+ {*}[lmap p $others { lindex $p 1 }]] / [llength $others]}]]
    }
    return $points
}

set pending $added
set placed {}
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set points [anchors $inst $placed]
        if {![llength $points]} { lappend next $inst; continue }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
    if {[llength $next] == [llength $pending]} { error "eco: cells without a placed neighbour: [lmap i $next { $i getName }]" }
    set pending $next
}

set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set windows [lmap inst $added {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}]
set freed [dict create]
foreach filler [$block getInsts] {
    if {[lsearch -exact $fill_masters [$filler getMaster]] < 0} continue
    set box [box_of $filler]
    foreach window $windows {
        if {[overlaps $box $window]} {
            dict set freed [$filler getName] [list [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient]]
            break
        }
    }
}
dict for {name record} $freed { odb::dbInst_destroy [$block findInst $name] }
puts "eco: [dict size $freed] fillers taken out around the new cells"

set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name value} $status {
    if {$value ne "LOCKED"} { [$block findInst $name] setPlacementStatus $value }
}

foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %-28s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# WIRES
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] start nets routed again, [expr {[llength $added] * 1}] new nets"
global_route -end_incremental
detailed_route -output_drc [file normalize $results/eco1_drc.rpt] -verbose 1

# FILL
set restored 0
set covered {}
dict for {name record} $freed {
    lassign $record master location orient
    lassign $location x y
    set cell [$db findMaster $master]
    set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
    set clear 1
    foreach inst $added {
        if {[overlaps [box_of $inst] $box]} {
            set clear 0
            break
        }
    }
    if {!$clear} { lappend covered $name; continue }
    set filler [odb::dbInst_create $block $cell $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "eco: $restored fillers restored, [llength $covered] under new cells"
set handle [open $results/eco1_fillers_removed.txt w]
foreach name [lsort $covered] { puts $handle [plain $name] }
close $handle

save_stage final
