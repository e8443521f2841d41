source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set failures 0
set verdicts {}

proc verdict {item ok detail} {
    set line "[expr {$ok ? "pass" : "FAIL"}]  $item: $detail"
    puts $line
    lappend ::verdicts $line
    if {!$ok} { incr ::failures }
}

proc note {item detail} {
    set line "note  $item: $detail"
    puts $line
    lappend ::verdicts $line
}

# A list of offenders, the first few by name.
proc examples {items} {
    set shown [join [lrange $items 0 4] ", "]
    expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}
}

# LAYOUT
if {![info exists ::env(SPARES_DEF)] || ![file readable $::env(SPARES_DEF)]} {
    puts "FAIL  input: no readable DEF in SPARES_DEF"
    exit 1
}
set def_file $::env(SPARES_DEF)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc reach_text {value} {
    if {$value < 0} { return - }
    format %.2f [um $value]
}
proc loads_text {count} { expr {$count == 1 ? "1 load" : "$count loads"} }
proc at {x y} { format "(%.2f, %.2f)" [um $x] [um $y] }

# BASE MIX
# The kinds and counts of every cluster, with the tie that each kind's inputs take. The ring_clk flop is
# the same master as the core_clk flops and is counted apart.
set mix {}
set tie_of {}
foreach {kind master count tie} $spare_mix {
    dict set mix $kind [list ${master}_ASAP7_75t_$spare_vt $count]
    dict set tie_of $kind $tie
}
dict set mix tiehi [list TIEHIx1_ASAP7_75t_$spare_vt 1]
dict set mix tielo [list TIELOx1_ASAP7_75t_$spare_vt 1]
set ring_flop_master [lindex [dict get $mix flop] 0]
set base_cells 0
dict for {kind entry} $mix { incr base_cells [lindex $entry 1] }
set kinds [linsert [dict keys $mix] [expr {[lsearch [dict keys $mix] flop] + 1}] ringflop]
set tie_load_max 17
set reach [expr {round($spare_reach * $dbu)}]
set ring_reach [expr {round($spare_ring_reach * $dbu)}]

# INSTANCES
set macros {}
set logic {}
set registers {}
set scan_flops 0
set unplaced 0
set clusters {}
set strays {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} { incr scan_flops }
    if {[string match spare_* $name]} {
        if {[regexp {^spare_([^_]+)_([^_]+)_(\d+)$} $name -> cluster kind n]} {
            dict lappend clusters $cluster [list $inst $kind]
        } else {
            lappend strays $name
        }
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend logic $inst $x $y
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} { lappend registers $inst $x $y }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {cluster cells} $clusters { llength $cells }]]
verdict spares [expr {$spare_count > 0 && ![llength $strays]}] \
    "$spare_count cells in [dict size $clusters] clusters named spare_<cluster>_<kind>_<n>[expr {[llength $strays] ? ", names not in that form: [examples $strays]" : ""}]"

# FLOORPLAN BY QUERY
# The regions are those of the spare step, found from the macros: the bands outside the macro rows, the
# centre column between the west and east banks, the middle channel between the rows, the channel between
# the A and B macros of each bank, and the macro rows for the rest.
if {[llength $macros] != 16} {
    verdict floorplan 0 "[llength $macros] macros, not 16, so the regions are unknown"
    exit 1
}
set die_middle [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 2}]
set bottoms {}
set tops {}
set west_edge [[$block getDieArea] xMin]
set east_edge [[$block getDieArea] xMax]
set bank_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
    if {[$box xMax] < $die_middle} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    if {![regexp {u_bank_([0-7])} [$inst getName] -> bank]} {
        verdict floorplan 0 "macro [$inst getName] in no bank"
        exit 1
    }
    dict lappend bank_boxes $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set south_bottom [tcl::mathfunc::min {*}$bottoms]
set north_top [tcl::mathfunc::max {*}$tops]
set south_top [tcl::mathfunc::min {*}$tops]
set north_bottom [tcl::mathfunc::max {*}$bottoms]
set channels {}
foreach bank [lsort [dict keys $bank_boxes]] {
    lassign [lsort -integer -index 0 [dict get $bank_boxes $bank]] west east
    lappend channels "bank $bank channel" [lindex $west 2] [lindex $east 0] \
        [expr {min([lindex $west 1], [lindex $east 1])}] [expr {max([lindex $west 3], [lindex $east 3])}]
}
set regions [concat {{north band} {middle channel}} [lmap {name x0 x1 y0 y1} $channels { set name }] \
    {{centre column} {macro rows} {south band}}]

proc region_of {x y} {
    if {$y >= $::north_top} { return "north band" }
    if {$y <= $::south_bottom} { return "south band" }
    if {$x >= $::west_edge && $x <= $::east_edge} { return "centre column" }
    if {$y >= $::south_top && $y <= $::north_bottom} { return "middle channel" }
    foreach {name x0 x1 y0 y1} $::channels {
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
    }
    return "macro rows"
}

# CLUSTERS
set cluster_names [lsort [dict keys $clusters]]
set total_area 0.0
foreach cluster $cluster_names {
    set x0 {}
    set area 0.0
    set count {}
    foreach kind $kinds { dict set count $kind 0 }
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        set box [$inst getBBox]
        if {$x0 eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1 }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
        dict incr count $kind
    }
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set place($cluster) [list $centre_x $centre_y]
    set span($cluster) [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set region($cluster) [region_of $centre_x $centre_y]
    set kind_count($cluster) $count
    set cluster_area($cluster) $area
    set total_area [expr {$total_area + $area}]
}

# MIX
set mix_bad {}
set ring_clusters {}
set unfixed {}
foreach cluster $cluster_names {
    set count $kind_count($cluster)
    dict for {kind entry} $mix {
        if {[dict get $count $kind] != [lindex $entry 1]} {
            lappend mix_bad "$cluster has [dict get $count $kind] $kind of [lindex $entry 1]"
        }
    }
    if {[dict get $count ringflop] > 1} { lappend mix_bad "$cluster has [dict get $count ringflop] ringflop" }
    if {[dict get $count ringflop] > 0} { lappend ring_clusters $cluster }
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        set master [[$inst getMaster] getName]
        if {$kind eq "ringflop"} {
            set wanted $ring_flop_master
        } elseif {[dict exists $mix $kind]} {
            set wanted [lindex [dict get $mix $kind] 0]
        } else {
            lappend mix_bad "[$inst getName] of no kind in the mix"
            continue
        }
        if {$master ne $wanted} { lappend mix_bad "[$inst getName] is $master, not $wanted" }
        if {$kind ni {flop ringflop} && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend unfixed [$inst getName]
        }
    }
}
verdict mix [expr {[llength $cluster_names] && ![llength $mix_bad]}] \
    "[llength $cluster_names] clusters, each of $base_cells cells in the base mix ($spare_vt masters) and at most one ringflop, [llength $ring_clusters] with one[expr {[llength $mix_bad] ? ", wrong: [examples $mix_bad]" : ""}]"
verdict fixed [expr {[llength $cluster_names] && ![llength $unfixed]}] \
    "spare logic and tie cells placed fixed[expr {[llength $unfixed] ? ", not fixed: [examples $unfixed]" : ""}]"

# SPARES USED
# A spare is taken when its output drives a load. A spare flop always feeds its chain, so it counts as taken
# when its output reaches more than scan inputs and scan outputs, or when its D leaves the cluster's TIELO.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Every load of a spare flop's output, through buffers and inverters, is a scan input or a scan output port.
proc scan_only {net} {
    set queue [list $net]
    set seen {}
    set strays {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} { lappend strays [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} continue
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [output_of $inst] ne "NULL"} {
                lappend queue [[output_of $inst] getNet]
            } else {
                lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $strays
}

set used {}
set used_clusters {}
foreach cluster $cluster_names {
    set low_net NULL
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        if {$kind eq "tielo" && [output_of $inst] ne "NULL"} { set low_net [[output_of $inst] getNet] }
    }
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        if {$kind in {tiehi tielo}} continue
        set output [output_of $inst]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set evidence {}
        if {$kind in {flop ringflop}} {
            set data [[$inst findITerm D] getNet]
            if {$data ne $low_net} { lappend evidence "D on [expr {$data eq "NULL" ? "no net" : [$data getName]}]" }
            set loads [llength [scan_only $net]]
            if {$loads} { lappend evidence "QN reaches [loads_text $loads] off the chain" }
        } elseif {$net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads} { lappend evidence "[[$output getMTerm] getName] drives [$net getName], [loads_text $loads]" }
        }
        if {![llength $evidence]} continue
        dict set used [$inst getName] [list $cluster $kind [join $evidence ", "]]
        dict lappend used_clusters $cluster [$inst getName]
    }
}

# The used set is checked and reported only on a fixed layout, or where a list of used spares is given.
set fixed_layout [expr {[dict size $used] || [info exists ::env(SPARES_USED)]}]
set used_kinds [lsort -unique [lmap {name entry} $used { lindex $entry 1 }]]
set used_summary "[dict size $used] spares used in [dict size $used_clusters] clusters ([llength $used_kinds] kinds)"
if {[info exists ::env(SPARES_USED)]} {
    set list_file $::env(SPARES_USED)
    if {[catch {open $list_file} handle]} {
        verdict used 0 "$used_summary, and no readable list in SPARES_USED ($list_file)"
    } else {
        set listed {}
        foreach line [split [read $handle] \n] {
            if {[string trim $line] ne ""} { lappend listed [string trim $line] }
        }
        close $handle
        set listed [lsort -unique $listed]
        set not_used {}
        foreach name $listed {
            if {[dict exists $used $name]} continue
            lappend not_used [expr {[$block findInst $name] eq "NULL" ? "$name (no such cell)" : $name}]
        }
        set not_listed [lmap name [dict keys $used] { expr {$name in $listed ? [continue] : $name} }]
        verdict used [expr {![llength $not_used] && ![llength $not_listed]}] \
            "$used_summary against [llength $listed] names in $list_file[expr {[llength $not_used] ? ", listed but not used: [examples $not_used]" : ""}][expr {[llength $not_listed] ? ", used but not listed: [examples $not_listed]" : ""}]"
    }
} elseif {$fixed_layout} {
    verdict used 1 "$used_summary, found on the layout, with no list in SPARES_USED to compare"
}

# REACH
# Cluster centres are binned at the reach distance. A cell's search widens ring by ring until no bin
# further out can hold a nearer centre.
set bin $reach
set die [$block getDieArea]
set bin_rings [expr {max([$die dx], [$die dy]) / $bin + 2}]
foreach cluster $cluster_names {
    lassign $place($cluster) x y
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $cluster $x $y
}

proc nearest_cluster {x y} {
    set i [expr {$x / $::bin}]
    set j [expr {$y / $::bin}]
    set best -1
    set found ""
    for {set ring 0} {$ring <= $::bin_rings} {incr ring} {
        for {set u [expr {$i - $ring}]} {$u <= $i + $ring} {incr u} {
            set step [expr {abs($u - $i) == $ring ? 1 : 2 * $ring}]
            for {set v [expr {$j - $ring}]} {$v <= $j + $ring} {incr v $step} {
                if {![info exists ::bins($u,$v)]} continue
                foreach {cluster u_x u_y} $::bins($u,$v) {
                    set distance [expr {abs($u_x - $x) + abs($u_y - $y)}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set found $cluster
                    }
                }
            }
        }
        if {$best >= 0 && $best <= $ring * $::bin} break
    }
    list $best $found
}

foreach name $regions { set reach_stats($name) [list 0 -1 {} 0] }
foreach {inst x y} $logic {
    set name [region_of $x $y]
    lassign $reach_stats($name) cells largest worst over
    incr cells
    if {[llength $cluster_names]} {
        lassign [nearest_cluster $x $y] distance cluster
        if {$distance > $largest} {
            set largest $distance
            set worst [list $inst $x $y $cluster]
        }
        if {$distance > $reach} { incr over }
    } else {
        incr over
    }
    set reach_stats($name) [list $cells $largest $worst $over]
}
foreach name $regions {
    lassign $reach_stats($name) cells largest worst over
    if {!$cells} continue
    if {$largest < 0} {
        verdict reach 0 "$name, $cells logic cells and no cluster to reach"
        continue
    }
    lassign $worst inst x y cluster
    verdict reach [expr {$over == 0}] [format "%s, %d logic cells, largest %.2f um (%s at %s to %s), %d over %.0f um" \
        $name $cells [um $largest] [$inst getName] [at $x $y] $cluster $over $spare_reach]
}
if {$unplaced} { verdict reach 0 "$unplaced logic cells not placed" }

# REACH OF WHAT IS LEFT
# Logic cells are binned in 10 um tiles. A tile keeps only the targets that can be nearest to a point in it,
# those no farther from the tile than the least distance from any target to the tile's farthest corner.
proc reach_left {targets} {
    foreach name $::regions { set stats($name) [list 0 -1 {} 0] }
    foreach key [lsort [array names ::tiles]] {
        lassign [split $key ,] i j
        set x0 [expr {$i * $::tile}]
        set x1 [expr {$x0 + $::tile}]
        set y0 [expr {$j * $::tile}]
        set y1 [expr {$y0 + $::tile}]
        set bound -1
        foreach {target u v} $targets {
            set far [expr {max(abs($u - $x0), abs($u - $x1)) + max(abs($v - $y0), abs($v - $y1))}]
            if {$bound < 0 || $far < $bound} { set bound $far }
        }
        set near {}
        foreach {target u v} $targets {
            if {max($x0 - $u, $u - $x1, 0) + max($y0 - $v, $v - $y1, 0) <= $bound} { lappend near $target $u $v }
        }
        foreach {inst x y name} $::tiles($key) {
            lassign $stats($name) cells largest worst over
            incr cells
            set best -1
            foreach {target u v} $near {
                set distance [expr {abs($u - $x) + abs($v - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set found $target
                }
            }
            if {$best > $largest} {
                set largest $best
                set worst [list $inst $x $y $found]
            }
            if {$best < 0 || $best > $::reach} { incr over }
            set stats($name) [list $cells $largest $worst $over]
        }
    }
    array get stats
}

set spare_kinds [lmap kind $kinds { expr {$kind in {tiehi tielo} ? [continue] : $kind} }]
if {$fixed_layout} {
    set tile [expr {round(10.0 * $dbu)}]
    foreach {inst x y} $logic {
        lappend tiles([expr {$x / $tile}],[expr {$y / $tile}]) $inst $x $y [region_of $x $y]
    }

    # Nearest cluster with an unused spare, against the reach limit
    set open_clusters {}
    foreach cluster $cluster_names {
        set left_in($cluster) 0
        foreach cell [dict get $clusters $cluster] {
            lassign $cell inst kind
            if {$kind ni {tiehi tielo} && ![dict exists $used [$inst getName]]} { incr left_in($cluster) }
        }
        if {$left_in($cluster)} { lappend open_clusters $cluster {*}$place($cluster) }
    }
    array set left_stats [reach_left $open_clusters]
    foreach name $regions {
        lassign $left_stats($name) cells largest worst over
        if {!$cells} continue
        if {$largest < 0} {
            verdict reach_left 0 "$name, $cells logic cells and no cluster with an unused spare to reach"
            continue
        }
        lassign $worst inst x y cluster
        verdict reach_left [expr {$over == 0}] [format "%s, %d logic cells, largest %.2f um to a cluster with an unused spare (%s at %s to %s), %d over %.0f um" \
            $name $cells [um $largest] [$inst getName] [at $x $y] $cluster $over $spare_reach]
    }

    # Nearest unused spare of each kind, for information
    foreach kind $spare_kinds {
        set targets {}
        foreach cluster $cluster_names {
            foreach cell [dict get $clusters $cluster] {
                lassign $cell inst cell_kind
                if {$cell_kind ne $kind || [dict exists $used [$inst getName]]} continue
                set box [$inst getBBox]
                lappend targets [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set kind_reach($kind) [reach_left $targets]
    }
}

# CLOCK AND SCAN ENABLE SOURCES
# The input port that a net comes from through buffers, inverters and clock gates, with the clock gate
# nearest the load and the number of inversions. Nets are remembered, since whole trees share them.
proc source_of {net} {
    if {$net eq "NULL"} { return {"" "" 0} }
    if {[info exists ::source_memo($net)]} { return $::source_memo($net) }
    set result {"" "" 0}
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} {
        set result [list $port "" 0]
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lassign [source_of [[$inst findITerm CLK] getNet]] port gate inversions
            set result [list $port [$inst getName] $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm A] ne "NULL"} {
            lassign [source_of [[$inst findITerm A] getNet]] port gate inversions
            if {[regexp {INV} $master]} { incr inversions }
            set result [list $port $gate $inversions]
        }
    }
    set ::source_memo($net) $result
    return $result
}

# RING FLOPS
set ring_registers {}
foreach {inst x y} $registers {
    if {[lindex [source_of [[$inst findITerm CLK] getNet]] 0] eq "ring_clk"} { lappend ring_registers $inst $x $y }
}
set register_far {}
set register_worst 0
foreach {inst x y} $ring_registers {
    set best -1
    foreach cluster $ring_clusters {
        lassign $place($cluster) u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    if {$best < 0 || $best > $ring_reach} { lappend register_far "[$inst getName] at [at $x $y]" }
    set register_worst [expr {max($register_worst, $best)}]
}
set cluster_far {}
set cluster_worst 0
foreach cluster $ring_clusters {
    lassign $place($cluster) u v
    set best -1
    foreach {inst x y} $ring_registers {
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best < 0 || $distance < $best} { set best $distance }
    }
    if {$best < 0 || $best > $ring_reach} { lappend cluster_far "$cluster at [at $u $v]" }
    set cluster_worst [expr {max($cluster_worst, $best)}]
}
if {![llength $ring_registers] || ![llength $ring_clusters]} {
    verdict ring_flops 0 "[expr {[llength $ring_registers] / 3}] ring registers and [llength $ring_clusters] clusters with a ring_clk flop"
} else {
    verdict ring_flops [expr {![llength $register_far] && ![llength $cluster_far]}] \
        [format "%d ring registers within %.0f um of a cluster with a ring_clk flop (largest %.2f um), %d such clusters within %.0f um of a ring register (largest %.2f um)%s%s" \
            [expr {[llength $ring_registers] / 3}] $spare_ring_reach [um $register_worst] [llength $ring_clusters] \
            $spare_ring_reach [um $cluster_worst] \
            [expr {[llength $register_far] ? ", registers too far: [examples $register_far]" : ""}] \
            [expr {[llength $cluster_far] ? ", clusters too far: [examples $cluster_far]" : ""}]]
}

# Ring registers to the nearest unused ring_clk spare flop, for information
if {$fixed_layout} {
    set ring_left {}
    foreach cluster $ring_clusters {
        foreach cell [dict get $clusters $cluster] {
            lassign $cell inst kind
            if {$kind ne "ringflop" || [dict exists $used [$inst getName]]} continue
            set box [$inst getBBox]
            lappend ring_left [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set ring_left_worst -1
    set ring_left_over 0
    foreach {inst x y} $ring_registers {
        set best -1
        foreach {u v} $ring_left {
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best < 0 || $distance < $best} { set best $distance }
        }
        if {$best < 0 || $best > $ring_reach} { incr ring_left_over }
        set ring_left_worst [expr {max($ring_left_worst, $best)}]
    }
    set ring_left_text [format "The %d ring registers lie within %s um of an unused ring_clk spare flop (%d left), %d of them over %.0f um." \
        [expr {[llength $ring_registers] / 3}] [reach_text $ring_left_worst] [expr {[llength $ring_left] / 2}] $ring_left_over $spare_ring_reach]
}

# TIES
set tie_bad {}
set load_bad {}
set tie_loads {}
set inputs_tied 0
set tie_cells {}
foreach cluster $cluster_names {
    set tie_net [dict create high NULL low NULL]
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        if {$kind ni {tiehi tielo}} continue
        set output [output_of $inst]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        dict set tie_net [expr {$kind eq "tiehi" ? "high" : "low"}] $net
        lappend tie_cells [list $cluster $inst $net]
    }
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        if {$kind in {tiehi tielo} || (![dict exists $tie_of $kind] && $kind ne "ringflop")} continue
        if {[dict exists $used [$inst getName]]} continue
        if {$kind in {flop ringflop}} {
            set pins [list [$inst findITerm D]]
            set tie low
        } else {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend pins $iterm }
            }
            set tie [dict get $tie_of $kind]
        }
        foreach iterm $pins {
            incr inputs_tied
            set wanted [dict get $tie_net $tie]
            if {$wanted eq "NULL"} {
                lappend tie_bad "[$inst getName]/[[$iterm getMTerm] getName] with no tie $tie in $cluster"
            } elseif {[$iterm getNet] ne $wanted} {
                set net [$iterm getNet]
                lappend tie_bad "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not [$wanted getName]"
            }
        }
    }
}
# A tie whose every load was taken by the fix is kept, since it is dont_touch, and only noted.
set tie_report {}
set tie_idle {}
foreach tie $tie_cells {
    lassign $tie cluster inst net
    set loads 0
    set driven {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[regexp {^spare_[^_]+_([^_]+)_\d+$} [[$iterm getInst] getName] -> kind]} { dict set driven $kind 1 }
        }
    }
    if {$loads < 1 && [dict exists $used_clusters $cluster]} {
        lappend tie_idle [$inst getName]
    } elseif {$loads < 1 || $loads > $tie_load_max} {
        lappend load_bad "[$inst getName] drives $loads inputs"
    }
    lappend tie_loads $loads
    set driven_kinds {}
    foreach kind $kinds {
        if {[dict exists $driven $kind]} { lappend driven_kinds $kind }
    }
    lappend tie_report [list [$inst getName] [expr {$net eq "NULL" ? "none" : [$net getName]}] $loads $driven_kinds]
}
set load_range [expr {[llength $tie_loads] ? " driving [tcl::mathfunc::min {*}$tie_loads] to [tcl::mathfunc::max {*}$tie_loads] inputs" : ""}]
set tie_bad [concat $load_bad $tie_bad]
set exempt [expr {$fixed_layout ? ", inputs of the [dict size $used] used spares exempt" : ""}]
verdict ties [expr {$inputs_tied && [llength $tie_cells] && ![llength $tie_bad]}] \
    "$inputs_tied spare inputs and flop D pins on their own cluster's tie net (NAND, AOI, XNOR high, the rest low)$exempt, [llength $tie_cells] tie cells$load_range, at most $tie_load_max[expr {[llength $tie_bad] ? ", wrong: [examples $tie_bad]" : ""}]"
foreach name $tie_idle { note ties "$name drives no input after the fix took its loads, and is kept (dont_touch)" }

# OPEN OUTPUTS
set open_bad {}
set outputs 0
foreach cluster $cluster_names {
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        if {[dict exists $used [$inst getName]]} continue
        set output [output_of $inst]
        if {$output eq "NULL"} {
            lappend open_bad "[$inst getName] has no output"
            continue
        }
        incr outputs
        set net [$output getNet]
        if {$kind in {flop ringflop}} {
            foreach stray [scan_only $net] { lappend open_bad "[$inst getName] reaches $stray" }
        } elseif {$kind in {tiehi tielo}} {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend open_bad "[$inst getName] drives port [$bterm getName]" }
            foreach iterm [$net getITerms] {
                if {$iterm eq $output} continue
                set load [[$iterm getInst] getName]
                if {![$iterm isInputSignal] || ![regexp "^spare_${cluster}_\[^_\]+_\\d+\$" $load]} {
                    lappend open_bad "[$inst getName] drives $load/[[$iterm getMTerm] getName]"
                }
            }
        } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend open_bad "[$inst getName] drives [$net getName]"
        }
    }
}
set exempt [expr {$fixed_layout ? ", outputs of the [dict size $used] used spares exempt" : ""}]
verdict open_outputs [expr {$outputs && ![llength $open_bad]}] \
    "$outputs spare outputs: logic open, ties on their own cluster's spare inputs only, flops on scan inputs or scan outputs only$exempt[expr {[llength $open_bad] ? ", wrong: [examples $open_bad]" : ""}]"

# CHAINS
# A chain is walked from its scan input through the scan inputs that each flop output reaches.
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [output_of $inst] ne "NULL"} { lappend queue [[output_of $inst] getNet] }
        }
    }
    return {}
}

set lengths {}
set broken {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set step [expr {$bterm eq "NULL" ? {} : [next_in_chain [$bterm getNet]]}]
    set length 0
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {[info exists position($inst)]} break
        incr length
        set position($inst) [list $chain $length]
        set step [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} { lappend broken $chain }
    lappend lengths $length
    incr chained $length
}

set spare_flops {}
foreach cluster $cluster_names {
    foreach cell [dict get $clusters $cluster] {
        lassign $cell inst kind
        if {$kind in {flop ringflop}} { lappend spare_flops [list $cluster $inst $kind] }
    }
}
set chain_bad {}
set clock_bad {}
set enable_bad {}
set flop_report {}
foreach flop $spare_flops {
    lassign $flop cluster inst kind
    set clock [expr {$kind eq "ringflop" ? "ring_clk" : "core_clk"}]
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [source_of $clock_net] port gate inversions
    if {$port ne $clock || $gate ne "" || $inversions % 2} {
        set from [expr {$port ne "" ? $port : $clock_net eq "NULL" ? "no net" : "net [$clock_net getName]"}]
        lappend clock_bad "[$inst getName] from $from[expr {$gate ne "" ? " through $gate" : ""}][expr {$inversions % 2 ? " inverted" : ""}]"
    }
    set enable_net [[$inst findITerm SE] getNet]
    lassign [source_of $enable_net] enable enable_gate enable_inversions
    if {$enable ne "scan_en" || $enable_gate ne "" || $enable_inversions % 2} {
        set from [expr {$enable ne "" ? $enable : $enable_net eq "NULL" ? "no net" : "net [$enable_net getName]"}]
        lappend enable_bad "[$inst getName] from $from[expr {$enable_gate ne "" ? " through $enable_gate" : ""}][expr {$enable_inversions % 2 ? " inverted" : ""}]"
    }
    if {[info exists position($inst)]} {
        lassign $position($inst) chain place_in_chain
        if {$clock eq "ring_clk" ? $chain != $scan_ring_chain : $chain == $scan_ring_chain} {
            lappend chain_bad "[$inst getName] ($clock) in chain $chain"
        } elseif {$chain in $broken} {
            lappend chain_bad "[$inst getName] in chain $chain, which misses scan_out\[$chain\]"
        }
    } else {
        lassign {none -} chain place_in_chain
        lappend chain_bad "[$inst getName] in no chain"
    }
    lappend flop_report [list [$inst getName] $kind [expr {$port eq "" ? "none" : $port}] \
        [expr {$gate eq "" ? "none" : $gate}] $chain $place_in_chain]
}
verdict chains [expr {[llength $spare_flops] && ![llength $chain_bad]}] \
    "[llength $spare_flops] spare flops, each in a whole chain of its own clock (ring_clk chain $scan_ring_chain, core_clk the others)[expr {[llength $chain_bad] ? ", wrong: [examples $chain_bad]" : ""}]"
verdict chain_lengths [expr {![llength $broken] && [tcl::mathfunc::max {*}$lengths] <= $scan_chain_max}] \
    "lengths $lengths, at most $scan_chain_max, $chained of $scan_flops scan flops chained[expr {[llength $broken] ? ", not reaching their scan output: [examples $broken]" : ""}]"
verdict scan_enable [expr {[llength $spare_flops] && ![llength $enable_bad]}] \
    "spare flop SE from scan_en through buffers[expr {[llength $enable_bad] ? ", wrong: [examples $enable_bad]" : ""}]"
verdict spare_clocks [expr {[llength $spare_flops] && ![llength $clock_bad]}] \
    "spare flop CLK from its own clock port with no clock gate between[expr {[llength $clock_bad] ? ", wrong: [examples $clock_bad]" : ""}]"

# REPORT
# Tables are aligned text, or simple reStructuredText tables for the integration notes.
proc table {rows {rst 0}} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set length [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $column]} {
                lset widths $column $length
            }
            incr column
        }
    }
    set rule [join [lmap width $widths { string repeat [expr {$rst ? "=" : "-"}] $width }] "  "]
    set lines [expr {$rst ? [list $rule] : {}}]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]]
        if {[llength $lines] == 1 + $rst} { lappend lines $rule }
    }
    if {$rst} { lappend lines $rule }
    join $lines \n
}

if {[info exists ::env(SPARES_REPORT_DIR)]} {
    set folder $::env(SPARES_REPORT_DIR)
    file mkdir $folder
    set generated "Generated by flow/spares/spare_report.tcl from $def_file; do not edit."

    set cluster_rows [list {cluster region x y "span (um)" cells "area (um2)" "ring flop"}]
    set rst_rows [list {cluster region "x (um)" "y (um)" cells "ring_clk flop"}]
    foreach cluster $cluster_names {
        lassign $place($cluster) x y
        lassign $span($cluster) width height
        set cells [llength [dict get $clusters $cluster]]
        set ring [expr {[dict get $kind_count($cluster) ringflop] ? "yes" : "no"}]
        lappend cluster_rows [list $cluster $region($cluster) [format %.2f [um $x]] [format %.2f [um $y]] \
            [format "%.2f x %.2f" [um $width] [um $height]] $cells [format %.2f $cluster_area($cluster)] $ring]
        lappend rst_rows [list $cluster $region($cluster) [format %.2f [um $x]] [format %.2f [um $y]] $cells $ring]
    }

    set kind_rows [list [concat cluster $kinds total]]
    foreach kind $kinds { set kind_total($kind) 0 }
    foreach cluster $cluster_names {
        set row [list $cluster]
        foreach kind $kinds {
            set count [dict get $kind_count($cluster) $kind]
            lappend row $count
            incr kind_total($kind) $count
        }
        lappend kind_rows [concat $row [llength [dict get $clusters $cluster]]]
    }
    lappend kind_rows [concat all [lmap kind $kinds { set kind_total($kind) }] $spare_count]
    set total_rows [list {kind master "per cluster" total "inputs tied"}]
    foreach kind $kinds {
        if {$kind eq "ringflop"} {
            set row [list $kind $ring_flop_master "0 or 1"]
        } else {
            set row [list $kind {*}[dict get $mix $kind]]
        }
        set tie [expr {$kind in {flop ringflop} ? "low (D)" : [dict exists $tie_of $kind] ? [dict get $tie_of $kind] : "-"}]
        lappend total_rows [concat $row $kind_total($kind) [list $tie]]
    }

    set over_label [format "over %.0f um" $spare_reach]
    set region_rows [list [list region "logic cells" clusters "ring flops" "largest (um)" "at cell" "cell place" $over_label]]
    set rst_region_rows [list [list region "logic cells" clusters "ring_clk flops" "largest reach (um)" "cells $over_label"]]
    foreach name $regions {
        set count 0
        set rings 0
        foreach cluster $cluster_names {
            if {$region($cluster) ne $name} continue
            incr count
            incr rings [dict get $kind_count($cluster) ringflop]
        }
        lassign $reach_stats($name) cells largest worst over
        if {!$cells && !$count} continue
        if {$largest >= 0 && [llength $worst]} {
            lassign $worst inst x y
            set where [list [format %.2f [um $largest]] [$inst getName] [at $x $y]]
        } else {
            set where {- - -}
        }
        lappend region_rows [list $name $cells $count $rings {*}$where $over]
        lappend rst_region_rows [list $name $cells $count $rings [lindex $where 0] $over]
    }

    # Spares used and left
    if {$fixed_layout} {
        set used_rows [list {cell kind cluster region "taken by"}]
        foreach name [lsort [dict keys $used]] {
            lassign [dict get $used $name] cluster kind evidence
            lappend used_rows [list $name $kind $cluster $region($cluster) $evidence]
        }

        set used_cluster_rows [list [concat cluster region $spare_kinds total cells]]
        foreach kind $spare_kinds { set used_total($kind) 0 }
        foreach cluster [lsort [dict keys $used_clusters]] {
            set names [lsort [dict get $used_clusters $cluster]]
            set row [list $cluster $region($cluster)]
            foreach kind $spare_kinds {
                set count 0
                foreach name $names {
                    if {[lindex [dict get $used $name] 1] eq $kind} { incr count }
                }
                lappend row $count
                incr used_total($kind) $count
            }
            lappend used_cluster_rows [concat $row [llength $names] [list [join $names " "]]]
        }
        lappend used_cluster_rows [concat all - [lmap kind $spare_kinds { set used_total($kind) }] [dict size $used] -]

        set left_rows [list {kind master total used left}]
        set spare_total 0
        foreach kind $spare_kinds {
            set master [expr {$kind eq "ringflop" ? $ring_flop_master : [lindex [dict get $mix $kind] 0]}]
            lappend left_rows [list $kind $master $kind_total($kind) $used_total($kind) [expr {$kind_total($kind) - $used_total($kind)}]]
            incr spare_total $kind_total($kind)
        }
        set spare_left [expr {$spare_total - [dict size $used]}]
        lappend left_rows [list all - $spare_total [dict size $used] $spare_left]
        set tie_total [expr {$spare_count - $spare_total}]

        set left_region_rows [list [concat [list region "logic cells" "clusters left" "cluster (um)" $over_label] $spare_kinds]]
        set all_cells 0
        set all_over 0
        foreach column [concat cluster $spare_kinds] { set all_largest($column) -1 }
        foreach name $regions {
            lassign $left_stats($name) cells largest worst over
            if {!$cells} continue
            set open 0
            foreach cluster $cluster_names {
                if {$region($cluster) eq $name && $left_in($cluster)} { incr open }
            }
            set row [list $name $cells $open [reach_text $largest] $over]
            set all_largest(cluster) [expr {max($all_largest(cluster), $largest)}]
            foreach kind $spare_kinds {
                set kind_largest [lindex [dict get $kind_reach($kind) $name] 1]
                lappend row [reach_text $kind_largest]
                set all_largest($kind) [expr {max($all_largest($kind), $kind_largest)}]
            }
            lappend left_region_rows $row
            incr all_cells $cells
            incr all_over $over
        }
        lappend left_region_rows [concat [list all $all_cells [expr {[llength $open_clusters] / 3}] \
            [reach_text $all_largest(cluster)] $all_over] [lmap kind $spare_kinds { reach_text $all_largest($kind) }]]
    }

    set handle [open [file join $folder spare_report.txt] w]
    puts $handle $generated
    puts $handle ""
    puts $handle [format "%d clusters, %d cells, %.2f um2, %d logic cells checked for reach" \
        [llength $cluster_names] $spare_count $total_area [expr {[llength $logic] / 3}]]
    puts $handle "\nCLUSTERS\n[table $cluster_rows]"
    puts $handle "\nCELLS BY KIND AND CLUSTER\n[table $kind_rows]"
    puts $handle "\nTOTALS BY KIND\n[table $total_rows]"
    puts $handle [format "%d cells, %.2f um2" $spare_count $total_area]
    puts $handle "\nTIES\n[table [concat [list {"tie cell" net loads "kinds driven"}] $tie_report]]"
    puts $handle "\nSPARE FLOPS\n[table [concat [list {flop kind clock "clock gate" chain position}] $flop_report]]"
    puts $handle "chain lengths: $lengths"
    puts $handle "\nREACH BY REGION\n[table $region_rows]"
    if {$fixed_layout} {
        puts $handle "\nSPARES USED\n[table $used_rows]"
        puts $handle "\nSPARES USED BY CLUSTER AND KIND\n[table $used_cluster_rows]"
        puts $handle "\nSPARES LEFT BY KIND\n[table $left_rows]"
        puts $handle "$spare_left of $spare_total spare cells left, beside $tie_total tie cells"
        puts $handle "\nREACH OF WHAT IS LEFT BY REGION\n[table $left_region_rows]"
        puts $handle [format "Largest distance from a logic cell to the nearest cluster with an unused spare (at most %.0f um), and to the nearest unused spare of each kind, in um." $spare_reach]
        puts $handle $ring_left_text
    }
    puts $handle "\nCHECK\n[join $verdicts \n]"
    puts $handle "spare_report: $failures failed"
    close $handle

    set handle [open [file join $folder spare_report.rst] w]
    puts $handle ".. $generated\n"
    puts $handle [format "The layout holds %d spare clusters of %d cells (%.2f um2). A cluster's place is the centre of its cells." \
        [llength $cluster_names] $spare_count $total_area]
    puts $handle "\n[table $rst_region_rows 1]\n"
    puts $handle "[table $total_rows 1]\n"
    puts $handle [table $rst_rows 1]
    if {$fixed_layout} {
        puts $handle [format "\nThe fix uses %d spares in %d clusters. Of the %d spare cells, %d are left, beside the %d tie cells." \
            [dict size $used] [dict size $used_clusters] $spare_total $spare_left $tie_total]
        puts $handle "\n[table $used_cluster_rows 1]\n"
        puts $handle "[table $left_rows 1]\n"
        puts $handle "The reach of what is left is the largest distance (um) from a logic cell to the nearest cluster that keeps an unused spare, and to the nearest unused spare of each kind.\n"
        puts $handle [table $left_region_rows 1]
        puts $handle "\n$ring_left_text"
    }
    close $handle
}

puts "spare_report: $failures failed"
exit [expr {$failures ? 1 : 0}]
