source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

# Each session loads one corner only, since arrivals read with several corners loaded are wrong.
set corner $::env(TREE_CORNER)
set out $::env(TREE_OUT)
set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]

# DESIGN
# A DEF is read with the LEF views, so that the open timer can read a layout as the insertion check does.
foreach lib $libs($corner) { read_liberty $lib }
if {[file extension $::env(TREE_LAYOUT)] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(TREE_LAYOUT)
} else {
    read_db $::env(TREE_LAYOUT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The timer takes extracted wires only through a SPEF file. A layout that is not routed yet gets the
# clock tree stage's placement estimate.
if {[llength [lsearch -all -inline -not [lmap net [$block getNets] { $net getWire }] NULL]]} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef [file rootname $out].spef
    read_spef [file rootname $out].spef
    set parasitics extracted
} else {
    source $rc_file
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# TREE WALK
# Every cell on a net of the tree lies one level below the cell that drives that net, the root buffer at
# level 1. A clock gate is a level of its own, since the builder grows a separate tree behind each gate.
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match ICG* $name]} { return gate }
    if {[string match sram_clock_buffer_* [$inst getName]]} { return feed }
    if {[string match BUF* $name]} { return buffer }
    if {[string match SDFH* $name] || [string match DFF* $name]} { return flop }
    return other
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "tree_levels: [$inst getName] has no output"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc arrival {pin} {
    set time [get_property [get_pins $pin] $::property]
    if {![string is double -strict $time] || abs($time) > 1e6} { error "tree_levels: no $::property at $pin" }
    return $time
}

set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "tree_levels: no core_clk net" }
set stages {}
set sinks {}
set seen {}
set front [list [list [$port getNet] 0 "" ""]]
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net level gate driver
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set type [kind $inst]
            set pin $name/[[$iterm getMTerm] getName]
            lappend sinks [list $driver $type $pin [location $iterm]]
            if {$type ni {buffer gate feed}} continue
            set output [output_pin $inst]
            set above [expr {$type eq "gate" ? $name : $gate}]
            dict set stages $name [dict create level [expr {$level + 1}] type $type gate $above \
                master [[$inst getMaster] getName] input $pin output $name/[[$output getMTerm] getName] \
                net [$output getNet] place [location $output]]
            lappend next [list [$output getNet] [expr {$level + 1}] $above $name]
        }
    }
    set front $next
}
if {![dict size $stages]} { error "tree_levels: core_clk has no tree" }

# LOADS OF EACH STAGE
foreach name [dict keys $stages] {
    foreach type {flop gate feed buffer macro other} { set loads($name,$type) 0 }
    set reach($name) {}
    set spread($name) {}
}
foreach sink $sinks {
    lassign $sink driver type pin place
    if {$driver eq ""} continue
    incr loads($driver,$type)
    lassign $place x y
    lassign [dict get $stages $driver place] from_x from_y
    lappend reach($driver) [expr {abs($x - $from_x) + abs($y - $from_y)}]
    lappend spread($driver) $place
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

# The open timer's Tcl returns no number for a wire's own length, so the length is summed over its points.
set path_starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } else {
            if {$opcode in $::path_starts} { set last {} }
            continue
        }
        if {[llength $last]} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
        set last [list $x $y]
    }
    expr {$length / $::dbu}
}

proc box {places} {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc short {master} { regsub -all {^BUF|_ASAP7_75t_.*$} $master {} }

set handle [open $out w]
set box [$port getBBox]
set port_x [expr {[$box xCenter] / $dbu}]
set port_y [expr {[$box yCenter] / $dbu}]
set die [$block getDieArea]
puts $handle "layout $::env(TREE_LAYOUT)"
puts $handle "corner $corner $property, parasitics: $parasitics"
puts $handle [format "die %.2f x %.2f um, core_clk pin at (%.1f, %.1f)" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $port_x $port_y]

# LEVELS
# The cells of each level, what their nets drive, and the mean arrival at their inputs and outputs. Reach is
# the mean distance from a cell's output to the pins that it drives.
puts $handle ""
puts $handle [format "%5s %5s %5s %5s %6s %8s %7s %6s %6s %6s %6s %7s %7s %7s  %s" \
    level bufs gates feeds fanout wire_um reach_um flops >gates >feeds >bufs in_ps out_ps max_ps masters]
set levels [lsort -integer -unique [lmap stage [dict values $stages] { dict get $stage level }]]
foreach level $levels {
    set count [dict create buffer 0 gate 0 feed 0]
    set driven [dict create flop 0 gate 0 feed 0 buffer 0]
    set masters {}
    set fanouts {}
    set distances {}
    set wire 0.0
    set inputs {}
    set outputs {}
    dict for {name stage} $stages {
        if {[dict get $stage level] != $level} continue
        dict incr count [dict get $stage type]
        dict incr masters [short [dict get $stage master]]
        lappend fanouts [llength $reach($name)]
        lappend distances {*}$reach($name)
        set wire [expr {$wire + [wire_length [dict get $stage net]]}]
        foreach type {flop gate feed buffer} { dict incr driven $type $loads($name,$type) }
        lappend inputs [arrival [dict get $stage input]]
        lappend outputs [arrival [dict get $stage output]]
    }
    set mix [join [lmap master [lsort [dict keys $masters]] { string cat $master : [dict get $masters $master] }]]
    puts $handle [format "%5d %5d %5d %5d %6.1f %8.0f %7.1f %6d %6d %6d %6d %7.1f %7.1f %7.1f  %s" $level \
        [dict get $count buffer] [dict get $count gate] [dict get $count feed] [mean $fanouts] $wire [mean $distances] \
        [dict get $driven flop] [dict get $driven gate] [dict get $driven feed] [dict get $driven buffer] \
        [mean $inputs] [mean $outputs] [tcl::mathfunc::max {*}$outputs] $mix]
}

# TRUNK AND GATED BRANCHES
# The same levels split at the clock gates: the trunk is every buffer above a gate.
puts $handle ""
puts $handle [format "%5s %12s %8s %12s %8s" level trunk_bufs trunk_um gated_bufs gated_um]
foreach level $levels {
    set trunk 0
    set trunk_wire 0.0
    set gated 0
    set gated_wire 0.0
    dict for {name stage} $stages {
        if {[dict get $stage level] != $level || [dict get $stage type] ne "buffer"} continue
        if {[dict get $stage gate] eq ""} {
            incr trunk
            set trunk_wire [expr {$trunk_wire + [wire_length [dict get $stage net]]}]
        } else {
            incr gated
            set gated_wire [expr {$gated_wire + [wire_length [dict get $stage net]]}]
        }
    }
    puts $handle [format "%5d %12d %8.0f %12d %8.0f" $level $trunk $trunk_wire $gated $gated_wire]
}

# LEAVES
# A leaf buffer drives at least one flop. Its spread is the half perimeter of the box around its loads.
proc sink_count {name} {
    expr {$::loads($name,flop) + $::loads($name,gate) + $::loads($name,feed) + $::loads($name,macro)}
}

proc cell_delay {name} {
    set stage [dict get $::stages $name]
    expr {[arrival [dict get $stage output]] - [arrival [dict get $stage input]]}
}

set leaves [dict create trunk {} gated {}]
set gate_leaves 0
dict for {name stage} $stages {
    if {!$loads($name,flop)} continue
    if {[dict get $stage type] ne "buffer"} {
        incr gate_leaves
    } elseif {[dict get $stage gate] eq ""} {
        dict lappend leaves trunk $name
    } else {
        dict lappend leaves gated $name
    }
}
set all_leaves [concat [dict get $leaves trunk] [dict get $leaves gated]]
if {![llength $all_leaves]} { error "tree_levels: no leaf buffer on core_clk" }
set sinks_per_leaf [lmap name $all_leaves { sink_count $name }]
set spreads [lmap name $all_leaves { tcl::mathop::+ {*}[box $spread($name)] }]
puts $handle ""
puts $handle [format "leaf buffers %d (trunk %d, behind gates %d), gates driving flops directly %d" [llength $all_leaves] \
    [llength [dict get $leaves trunk]] [llength [dict get $leaves gated]] $gate_leaves]
puts $handle [format "sinks per leaf buffer: mean %.1f, min %d, max %d; spread of its sinks: mean %.1f um, max %.1f um" \
    [mean $sinks_per_leaf] [tcl::mathfunc::min {*}$sinks_per_leaf] [tcl::mathfunc::max {*}$sinks_per_leaf] \
    [mean $spreads] [tcl::mathfunc::max {*}$spreads]]
dict for {group members} $leaves {
    if {![llength $members]} continue
    set masters {}
    foreach name $members { dict incr masters [short [dict get $stages $name master]] }
    set mix [join [lmap master [lsort [dict keys $masters]] { string cat $master : [dict get $masters $master] }]]
    puts $handle [format "%s leaves: mean %.1f sinks, cell delay %.1f ps, masters %s" $group \
        [mean [lmap name $members { sink_count $name }]] [mean [lmap name $members { cell_delay $name }]] $mix]
}
set bins {}
foreach value $sinks_per_leaf { dict incr bins [expr {min($value / 8, 8) * 8}] }
puts $handle "leaf buffers by sinks: [join [lmap bin [lsort -integer [dict keys $bins]] {
    string cat [expr {$bin == 64 ? "64+" : "$bin-[expr {$bin + 7}]"}] : [dict get $bins $bin]
}] {  }]"

# FLOPS BY DEPTH
# A flop's depth counts every cell from the pin to the flop, gates included.
set depth {}
set domains {}
foreach sink $sinks {
    lassign $sink driver type pin place
    if {$type ne "flop"} continue
    set level [expr {$driver eq "" ? 1 : [dict get $stages $driver level] + 1}]
    set time [arrival $pin]
    set gate [expr {$driver eq "" ? "" : [dict get $stages $driver gate]}]
    dict lappend depth $level [list $time $gate]
    dict lappend domains $gate [list $time $place]
}
if {![dict size $depth]} { error "tree_levels: no flop on core_clk" }
puts $handle ""
puts $handle [format "%5s %7s %7s %8s %8s %8s" depth flops gated mean_ps min_ps max_ps]
set all_times {}
set all_depths {}
foreach level [lsort -integer [dict keys $depth]] {
    set members [dict get $depth $level]
    set times [lmap member $members { lindex $member 0 }]
    lappend all_times {*}$times
    lappend all_depths {*}[lrepeat [llength $times] $level]
    set gated [llength [lsearch -all -exact -not [lmap member $members { lindex $member 1 }] ""]]
    puts $handle [format "%5d %7d %7d %8.1f %8.1f %8.1f" $level [llength $members] $gated [mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts $handle [format "flops %d, mean arrival %.1f ps, mean depth %.2f" [llength $all_times] [mean $all_times] \
    [mean $all_depths]]

# CLOCK GATES
# Each gate's registers: their box, the arrival at the gate's input and output, and the mean and latest
# arrival at its flops. The latest subtrees set the arrival that the builder balances the others to.
puts $handle ""
puts $handle [format "%-56s %5s %5s %11s %7s %7s %7s %7s" gate level flops box_um gate_in gate_out mean_ps max_ps]
set sizes [lmap gate [dict keys $domains] { list $gate [llength [dict get $domains $gate]] }]
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    set gate [lindex $entry 0]
    set members [dict get $domains $gate]
    set times [lmap member $members { lindex $member 0 }]
    lassign [box [lmap member $members { lindex $member 1 }]] width height
    if {$gate eq ""} {
        set level -
        set gate_in -
        set gate_out -
        set label (ungated)
    } else {
        set level [dict get $stages $gate level]
        set gate_in [format %.1f [arrival [dict get $stages $gate input]]]
        set gate_out [format %.1f [arrival [dict get $stages $gate output]]]
        set label $gate
    }
    puts $handle [format "%-56s %5s %5d %5.0fx%-5.0f %7s %7s %7.1f %7.1f" $label $level [llength $members] \
        $width $height $gate_in $gate_out [mean $times] [tcl::mathfunc::max {*}$times]]
}

# ENTRY AND SINK CLOUD
set all_places {}
foreach members [dict values $domains] { lappend all_places {*}[lmap member $members { lindex $member 1 }] }
set xs [lmap place $all_places { lindex $place 0 }]
set ys [lmap place $all_places { lindex $place 1 }]
set root [lindex [dict keys [dict filter $stages script {name stage} { expr {[dict get $stage level] == 1} }]] 0]
lassign [dict get $stages $root place] root_x root_y
puts $handle ""
puts $handle [format "root %s at (%.1f, %.1f), %.1f um from the pin" $root $root_x $root_y \
    [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]]
puts $handle [format "flops from (%.1f, %.1f) to (%.1f, %.1f), centroid (%.1f, %.1f), %.1f um from the root" \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    [mean $xs] [mean $ys] [expr {abs([mean $xs] - $root_x) + abs([mean $ys] - $root_y)}]]

# SRAM FEEDS
# The feed buffers are hung on the tree after it is built, so the builder does not balance them.
foreach name [lsort [dict keys [dict filter $stages script {name stage} { expr {[dict get $stage type] eq "feed"} }]]] {
    set stage [dict get $stages $name]
    lassign [dict get $stage place] x y
    puts $handle [format "feed %s at (%.1f, %.1f), level %d, clock pins at %.1f ps" $name $x $y \
        [dict get $stage level] [arrival [dict get $stage output]]]
}
close $handle
