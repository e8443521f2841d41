source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 4_1_global
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# The port that a clock or data net comes from, through buffers, inverters and clock gates.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set input [single_input $inst]] ne "NULL"} {
            set net [$input getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The scan flops in the logic cone of a net, up to a few gates back. Synchronizer first stages that reset to
# one have a gate before D, so a search through buffers alone misses them.
proc source_flops {net depth} {
    set found {}
    set nets [list $net]
    set seen {}
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                lappend found $inst
            } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "scan: [$inst getName] is clocked from '$clock', which no chain takes"
    }
    lappend flops($clock) [list $inst {*}[location $inst]]
}
set clock_of {}
foreach clock {core_clk ring_clk} {
    foreach flop $flops($clock) { dict set clock_of [lindex $flop 0] $clock }
}

# A flop that samples the other clock, such as a synchronizer's first stage, must not drive a scan output.
set first_stages {}
dict for {inst clock} $clock_of {
    foreach from [source_flops [[$inst findITerm D] getNet] 6] {
        if {[dict exists $clock_of $from] && [dict get $clock_of $from] ne $clock} {
            dict set first_stages $inst 1
            break
        }
    }
}

# CHAINS
# Chain 0 takes the ring clock's flops. The core flops are cut into vertical strips of equal count, west to
# east, one a chain, and each chain runs down the west half of its strip and back up the east half, so that
# both of its ends lie near its pins on the north edge.
proc serpentine {members} {
    set xs [lsort -integer [lmap member $members { lindex $member 1 }]]
    set ys [lsort -integer [lmap member $members { lindex $member 2 }]]
    set half [expr {[llength $members] / 2}]
    if {[lindex $xs end] - [lindex $xs 0] < [lindex $ys end] - [lindex $ys 0]} {
        set sorted [lsort -integer -index 1 $members]
        set first [lsort -integer -decreasing -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
        set second [lsort -integer -index 2 [lrange $sorted $half end]]
    } else {
        set sorted [lsort -integer -decreasing -index 2 $members]
        set first [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
        set second [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
    }
    lmap member [concat $first $second] { lindex $member 0 }
}

set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 $flops(core_clk)]
set count [llength $core_flops]
set chains($scan_ring_chain) [serpentine $flops(ring_clk)]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set end [expr {($count * $chain) / $core_chains}]
    set chains($chain) [serpentine [lrange $core_flops $start [expr {$end - 1}]]]
    set start $end
}

# STITCHING
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $chains($chain)
    if {[llength $order] > $scan_chain_max} {
        error "scan: chain $chain holds [llength $order] flops, more than $scan_chain_max"
    }
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [dict exists $first_stages [lindex $order $last]]} { incr last -1 }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The scan output is tied low until now, mostly behind a port buffer that then takes the chain's end.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    set input [expr {$driver eq "NULL" ? "NULL" : [single_input [$driver getInst]]}]
    if {$input ne "NULL"} {
        $input disconnect
        $input connect $previous
    } else {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        $bterm disconnect
        $bterm connect $previous
    }
    lappend lengths [llength $order]
}

# Tie cells that fed only the scan outputs go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts "scan: chain lengths $lengths"
puts "scan: [dict size $first_stages] flops that sample the other clock kept off the chain ends"

save_stage 4_2_stitched
