source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]

load_stage 4_0_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# FLOORPLAN BY QUERY
# The strips are found from the placed macros: the two bands outside the macro rows, the middle channel
# between them, the channel between the A and B macros of each bank, and the centre column between the west
# and east banks. Each is taken inside the macros' halos.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_middle [expr {[um [[$block getDieArea] dx]] / 2}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 16} { error "spares: [llength $macros] macros, not 16" }

set bottoms {}
set tops {}
set west_edge $core_x0
set east_edge $core_x1
foreach inst $macros {
    set box [$inst getBBox]
    lappend bottoms [um [$box yMin]]
    lappend tops [um [$box yMax]]
    if {[um [$box xMax]] < $die_middle} {
        set west_edge [expr {max($west_edge, [um [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [um [$box xMin]])}]
    }
    regexp {u_bank_([0-7])} [$inst getName] -> bank
    dict lappend bank_boxes $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set south_bottom [tcl::mathfunc::min {*}$bottoms]
set north_top [tcl::mathfunc::max {*}$tops]
set south_top [tcl::mathfunc::min {*}$tops]
set north_bottom [tcl::mathfunc::max {*}$bottoms]

# CLUSTER POINTS
# A strip gets a row of points at about the pitch along its length; the centre column gets a grid.
proc strip_points {region x0 y0 x1 y1} {
    set points {}
    if {$x1 - $x0 >= $y1 - $y0} {
        set count [expr {max(1, round(($x1 - $x0) / $::spare_pitch))}]
        for {set i 0} {$i < $count} {incr i} {
            lappend points [list $region [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2}]]
        }
    } else {
        set count [expr {max(1, round(($y1 - $y0) / $::spare_pitch))}]
        for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
            lappend points [list $region [expr {($x0 + $x1) / 2}] [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]]
        }
    }
    return $points
}

set points [strip_points "north band" $core_x0 [expr {$north_top + $macro_halo}] $core_x1 $core_y1]
lappend points {*}[strip_points "middle channel" $core_x0 [expr {$south_top + $macro_halo}] \
    [expr {$west_edge + $macro_halo}] [expr {$north_bottom - $macro_halo}]]
lappend points {*}[strip_points "middle channel" [expr {$east_edge - $macro_halo}] [expr {$south_top + $macro_halo}] \
    $core_x1 [expr {$north_bottom - $macro_halo}]]
foreach bank [lsort [dict keys $bank_boxes]] {
    lassign [lsort -real -index 0 [dict get $bank_boxes $bank]] west east
    lappend points {*}[strip_points "bank $bank channel" [expr {[lindex $west 2] + $macro_halo}] [lindex $west 1] \
        [expr {[lindex $east 0] - $macro_halo}] [lindex $west 3]]
}
set column_x0 [expr {$west_edge + $macro_halo}]
set column_x1 [expr {$east_edge - $macro_halo}]
set columns [expr {max(1, round(($column_x1 - $column_x0) / $spare_pitch))}]
set rows [expr {max(1, round(($north_top - $south_bottom) / $spare_pitch))}]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list "centre column" \
            [expr {$column_x0 + ($column + 0.5) * ($column_x1 - $column_x0) / $columns}] \
            [expr {$south_bottom + ($row + 0.5) * ($north_top - $south_bottom) / $rows}]]
    }
}
lappend points {*}[strip_points "south band" $core_x0 $core_y0 $core_x1 [expr {$south_bottom - $macro_halo}]]

# RING REGISTERS
# The port that a flop's clock comes from, through buffers and clock gates.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        if {[$cell findITerm $input] eq "NULL"} { return "" }
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

set ring_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} continue
    if {[clock_source $inst] ne "ring_clk"} continue
    set box [$inst getBBox]
    lappend ring_registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {![llength $ring_registers]} { error "spares: no register on ring_clk" }

proc near_ring {x y} {
    foreach register $::ring_registers {
        lassign $register u v
        if {abs($u - $x) + abs($v - $y) <= $::spare_ring_reach} { return 1 }
    }
    return 0
}

# FREE SITES
# The rows are cut around the macros. Tap cells, fixed cells and placement blockages are taken out of them;
# the other cells are not legal yet and give way in detailed placement.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set levels [lsort -integer [dict keys $segments]]

set taken {}
proc take {y x0 x1} { dict lappend ::taken $y [list $x0 $x1] }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { take $y [$box xMin] [$box xMax] }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y $levels {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} { take $y [$box xMin] [$box xMax] }
    }
}

# A span is free when one row segment holds it and nothing taken overlaps it. The orientation of its row
# comes back, or nothing.
proc free_span {y x0 x1} {
    set orient ""
    foreach segment [dict get $::segments $y] {
        lassign $segment u0 u1 row_orient
        if {$x0 >= $u0 && $x1 <= $u1} { set orient $row_orient }
    }
    if {$orient eq "" || ![dict exists $::taken $y]} { return $orient }
    foreach span [dict get $::taken $y] {
        lassign $span u0 u1
        if {$x0 < $u1 && $u0 < $x1} { return "" }
    }
    return $orient
}

# CLUSTER LAYOUT
# Two rows: the TIEHI among the cells that it holds high, the TIELO among the rest, and a core_clk flop
# at the start of each row. A ring_clk flop goes at the end of the first row.
set high_kinds {}
set low_kinds {}
foreach {kind master count tie} $spare_mix {
    if {$kind eq "flop"} continue
    for {set n 0} {$n < $count} {incr n} {
        if {$tie eq "high"} { lappend high_kinds [list $kind $n $master] } else { lappend low_kinds [list $kind $n $master] }
    }
}
set half_high [expr {[llength $high_kinds] / 2}]
set half_low [expr {[llength $low_kinds] / 2}]
set first_row [concat {{flop 0 SDFHx1}} [lrange $high_kinds 0 [expr {$half_high - 1}]] {{tiehi 0 TIEHIx1}} \
    [lrange $high_kinds $half_high end]]
set second_row [concat {{flop 1 SDFHx1}} [lrange $low_kinds 0 [expr {$half_low - 1}]] {{tielo 0 TIELOx1}} \
    [lrange $low_kinds $half_low end]]

proc lib_master {name} {
    set master [$::db findMaster ${name}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} { error "spares: no master ${name}_ASAP7_75t_$::spare_vt" }
    return $master
}

proc row_width {cells} {
    set width 0
    foreach cell $cells { incr width [[lib_master [lindex $cell 2]] getWidth] }
    return $width
}

# The first pair of adjacent rows, outward from the point, with room for both rows of the cluster.
proc find_place {x y first second} {
    set first_width [row_width $first]
    set second_width [row_width $second]
    set width [expr {max($first_width, $second_width)}]
    set x_start [expr {$::site_width * round(($x - $width / 2.0) / $::site_width)}]
    set nearest 0
    while {$nearest + 1 < [llength $::levels] && [lindex $::levels [expr {$nearest + 1}]] <= $y} { incr nearest }
    for {set step 0} {$step <= 2 * $::spare_search_rows} {incr step} {
        set index [expr {$nearest + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        if {$index < 0 || $index + 1 >= [llength $::levels]} continue
        set y0 [lindex $::levels $index]
        set y1 [lindex $::levels [expr {$index + 1}]]
        if {$y1 - $y0 != $::row_height} continue
        for {set shift 0} {$shift < 400} {incr shift} {
            set x0 [expr {$x_start + ($shift % 2 ? -($shift + 1) / 2 : $shift / 2) * $::site_width}]
            set first_orient [free_span $y0 $x0 [expr {$x0 + $first_width}]]
            set second_orient [free_span $y1 $x0 [expr {$x0 + $second_width}]]
            if {$first_orient ne "" && $second_orient ne ""} {
                return [list $x0 $y0 $first_orient $y1 $second_orient]
            }
        }
    }
    error "spares: no room for a cluster near ([um $x], [um $y])"
}

# CLUSTERS
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
if {$scan_enable eq "NULL"} { error "spares: scan_en has no net" }

proc place_row {cluster cells x y orient ties} {
    foreach cell $cells {
        lassign $cell kind n master_name
        set master [lib_master $master_name]
        set inst [odb::dbInst_create $::block $master "spare_${cluster}_${kind}_$n"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        lappend ::cluster_cells $inst
        if {$kind in {tiehi tielo}} {
            [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect [dict get $ties $kind]
            $inst setDoNotTouch 1
            continue
        }
        if {$kind in {flop ringflop}} {
            [$inst findITerm D] connect [dict get $ties tielo]
            [$inst findITerm SE] connect $::scan_enable
            [$inst findITerm CLK] connect [dict get $::clock_nets [expr {$kind eq "flop" ? "core_clk" : "ring_clk"}]]
            continue
        }
        set tie [dict get $ties [expr {[dict get $::tie_of $kind] eq "high" ? "tiehi" : "tielo"}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie }
        }
        $inst setDoNotTouch 1
    }
}

set tie_of {}
foreach {kind master count tie} $spare_mix { dict set tie_of $kind $tie }

set index 0
set summary {}
set cells_total 0
set ring_flops 0
set area 0.0
foreach point $points {
    lassign $point region x y
    set cluster [format c%03d $index]
    incr index
    set first $first_row
    if {[near_ring $x $y]} {
        lappend first {ringflop 0 SDFHx1}
        incr ring_flops
    }
    lassign [find_place [dbu $x] [dbu $y] $first $second_row] x0 y0 first_orient y1 second_orient
    set ties [dict create \
        tiehi [odb::dbNet_create $block spare_${cluster}_high] \
        tielo [odb::dbNet_create $block spare_${cluster}_low]]
    set cluster_cells {}
    place_row $cluster $first $x0 $y0 $first_orient $ties
    place_row $cluster $second_row $x0 $y1 $second_orient $ties
    dict for {kind net} $ties { $net setDoNotTouch 1 }
    foreach inst $cluster_cells {
        set box [$inst getBBox]
        take [$box yMin] [$box xMin] [$box xMax]
        set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
    }
    incr cells_total [llength $cluster_cells]
    dict incr summary $region
    puts [format "spares: %s %-16s at (%.2f, %.2f), %d cells" $cluster $region [um $x0] [um $y0] [llength $cluster_cells]]
}
global_connect

dict for {region count} $summary { puts "spares: $region, $count clusters" }
puts [format "spares: %d clusters, %d cells, %d ring_clk flops, %.1f um2" $index $cells_total $ring_flops $area]

save_stage 4_1_global
