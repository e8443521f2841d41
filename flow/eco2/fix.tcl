source [file join [file dirname [file normalize [info script]]] .. scripts load.tcl]
source [file join [file dirname [file normalize [info script]]] change.tcl]

# START
# The fix is drawn on release 1.4's routed layout and on nothing else.
set start_digest ec5c57fe386210cc430f632bc3556498
set digest [lindex [exec md5sum $::env(ECO_START_DEF)] 0]
if {$digest ne $start_digest} {
    error "fix: $::env(ECO_START_DEF) has digest $digest, not release 1.4's $start_digest"
}
puts "fix: start layout $::env(ECO_START_DEF), digest $digest"

set ::clock_tree_built 1
read_libraries {SS FF}
read_db $::env(ECO_START)
foreach sdc $::env(ECO_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Every cell's master, place and orientation, to prove at the end that none changed.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# QUERIES
proc plain {name} { string map [list "\\" ""] $name }

set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "fix: no register $name" }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "fix: no net on [plain [$inst getName]]/$pin" }
    $iterm getNet
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# A ring input is taken after its input buffer, where the ring node's logic takes it.
proc port_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "fix: no port net $name" }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    return $net
}

# Each reset leaves its synchronizer's bypass active high and fans out through inverters and buffers. A tap is
# the active-low net of that tree whose driver lies nearest the gate that takes it.
proc reset_nets {sync} {
    set source [pin_net [$::block findInst $sync.u_bypass] Y]
    set found {}
    set front [list $source 0]
    while {[llength $front]} {
        set front [lassign $front net inverted]
        if {$inverted} { lappend found $net }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(INV|BUF|HB)} $master -> kind]} continue
            lappend front [pin_net [$iterm getInst] Y] [expr {$kind eq "INV" ? !$inverted : $inverted}]
        }
    }
    if {![llength $found]} { error "fix: no active-low net behind $sync" }
    return $found
}

set reset_trees [dict create core_reset_n [reset_nets u_core_reset_sync] ring_reset_n [reset_nets u_ring_reset_sync]]

proc nearest_reset {tag point} {
    set best ""
    foreach net [dict get $::reset_trees $tag] {
        set d [distance [driver_place $net] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# Nets of release 1.4 by tag. The ring node's status gate opens on status_load or the ring reset; in the ring
# bit's next state the reset term is ORed in anyway, so that enable stands for status_load there.
set read_flop [register $change_read_flop]
set tags [dict create \
    status_fill [pin_net [$block findInst u_cfg_cdc.u_snapshot_gate.u_icg] ENA] \
    status_load [pin_net [$block findInst u_ring_node.u_status_gate.u_icg] ENA] \
    cand_dropped_n [pin_net [register {u_cfg_cdc.events_q[2]}] QN] \
    frame_error_n [pin_net [register {u_cfg_cdc.events_q[1]}] QN] \
    read_old [pin_net $read_flop D] \
    ring_in_valid [port_net ring_in_valid]]
foreach bit {3 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
    dict set tags ring_in_data\[$bit\] [port_net ring_in_data\[$bit\]]
}

# SPARES
# Free spares by kind, with the place of each. Core flops are "flop" and ring flops "ringflop".
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} continue
    dict lappend spares $kind $inst
}

proc take_spare {kind point} {
    set best ""
    foreach inst [dict get $::spares $kind] {
        set d [distance [centre $inst] $point]
        if {$best eq "" || $d < $best_distance || ($d == $best_distance && [$inst getName] < [$best getName])} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "fix: no free spare of kind $kind" }
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
    return $best
}

# PLACES OF THE CHANGE
# A gate takes the spare nearest the mean place of what it joins that is known by then: the drivers of the
# nets of release 1.4 on its inputs, and the spares already taken for its neighbours. Flops go first, placed by
# the cells that they feed, then gates in the table's order, each once a neighbour is known.
set taken [dict create]
set flop_of [dict create]
foreach {role register clock next} $change_flops { dict set flop_of $role $next }

proc known_points {role pins} {
    set points {}
    foreach {pin signal} $pins {
        if {[regexp {^tag:(.*)$} $signal -> tag]} {
            if {$tag in {core_reset_n ring_reset_n}} continue
            lappend points [driver_place [dict get $::tags $tag]]
        } elseif {[regexp {^flop:(.*)$} $signal -> flop]} {
            if {[dict exists $::taken flop:$flop]} { lappend points [centre [dict get $::taken flop:$flop]] }
        } elseif {[dict exists $::taken $signal]} {
            lappend points [centre [dict get $::taken $signal]]
        }
    }
    foreach {other kind other_pins} $::change_gates {
        if {![dict exists $::taken $other]} continue
        foreach {pin signal} $other_pins {
            if {$signal eq $role} { lappend points [centre [dict get $::taken $other]] }
        }
    }
    return $points
}

proc mean {points} {
    set n [llength $points]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap p $points { lindex $p 0 }]] / $n}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap p $points { lindex $p 1 }]] / $n}]
}

set pending [dict keys [dict create {*}[concat {*}[lmap {role kind pins} $change_gates { list $role 1 }]]]]
set flops_pending [lmap {role register clock next} $change_flops { set role }]
set anchors [dict create]
while {[llength $pending] || [llength $flops_pending]} {
    set progress 0
    foreach role $flops_pending {
        set points {}
        foreach {other kind pins} $change_gates {
            if {"flop:$role" in $pins && [dict exists $taken $other]} { lappend points [centre [dict get $taken $other]] }
            if {"flop:$role" in $pins && ![dict exists $taken $other]} {
                foreach point [known_points $other $pins] { lappend points $point }
            }
        }
        if {![llength $points]} continue
        lassign [lsearch -inline -index 0 -exact [lmap {r reg c n} $change_flops { list $r $c }] $role] - clock
        set point [mean $points]
        dict set taken flop:$role [take_spare [expr {$clock eq "core_clk" ? "flop" : "ringflop"}] $point]
        dict set anchors flop:$role $point
        set flops_pending [lsearch -all -inline -not -exact $flops_pending $role]
        set progress 1
    }
    foreach {role kind pins} $change_gates {
        if {$role ni $pending} continue
        set points [known_points $role $pins]
        if {![llength $points]} continue
        set point [mean $points]
        dict set taken $role [take_spare $kind $point]
        dict set anchors $role $point
        set pending [lsearch -all -inline -not -exact $pending $role]
        set progress 1
    }
    if {!$progress} { error "fix: no known neighbour for $pending $flops_pending" }
}

# CONNECTIONS
# Incremental routing follows every change from here on.
global_route -start_incremental

set touched [dict create]
set new_nets [dict create]
set table {}

proc touch {net} {
    if {$net ne "NULL" && ![dict exists $::new_nets [$net getName]]} { dict set ::touched [$net getName] $net }
}

proc role_net {role} {
    if {![dict exists $::new_nets eco2_$role]} {
        set net [odb::dbNet_create $::block eco2_$role]
        $net setSigType SIGNAL
        dict set ::new_nets eco2_$role $net
    }
    dict get $::new_nets eco2_$role
}

proc flop_net {role} {
    set flop [dict get $::taken flop:$role]
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block eco2_${role}_n]
        $net setSigType SIGNAL
        dict set ::new_nets eco2_${role}_n $net
        $iterm connect $net
    }
    $iterm getNet
}

# A spare's pin leaves its tie or open state for the given net. Spare logic is dont_touch, which is lifted
# only while the pin is moved.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "fix: [$inst getName] has no pin $pin" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    touch $net
    $inst setDoNotTouch $kept
    lappend ::table [list [$inst getName] $pin [$net getName]]
}

proc signal_net {signal point} {
    if {[regexp {^tag:(.*)$} $signal -> tag]} {
        if {$tag in {core_reset_n ring_reset_n}} { return [nearest_reset $tag $point] }
        return [dict get $::tags $tag]
    }
    if {[regexp {^flop:(.*)$} $signal -> flop]} { return [flop_net $flop] }
    return [role_net $signal]
}

foreach {role kind pins} $change_gates {
    set inst [dict get $taken $role]
    set output [expr {$kind eq "inv" ? "Y" : "Y"}]
    rewire $inst $output [role_net $role]
    foreach {pin signal} $pins { rewire $inst $pin [signal_net $signal [centre $inst]] }
}

foreach {role register clock next} $change_flops {
    set flop [dict get $taken flop:$role]
    rewire $flop D [role_net $next]
    touch [flop_net $role]
}

# The read bit's flop takes the new next state; its old one feeds the change.
set d [$read_flop findITerm D]
touch [$d getNet]
$d disconnect
$d connect [role_net read_next]
lappend table [list [$read_flop getName] D eco2_read_next]

# REPORT OF THE CHANGE
set handle [open $reports/change_table.txt w]
puts $handle [format "%-22s %-30s %-6s %-10s %s" role spare kind anchor_um distance_um]
foreach {role kind pins} $change_gates {
    set inst [dict get $taken $role]
    puts $handle [format "%-22s %-30s %-6s %-10s %.1f" $role [$inst getName] $kind \
        [join [lmap v [dict get $anchors $role] { format %.1f $v }] ,] [distance [centre $inst] [dict get $anchors $role]]]
}
foreach {role register clock next} $change_flops {
    set inst [dict get $taken flop:$role]
    puts $handle [format "%-22s %-30s %-6s %-10s %.1f  becomes %s (%s)" $role [$inst getName] \
        [expr {$clock eq "core_clk" ? "flop" : "ringflop"}] \
        [join [lmap v [dict get $anchors flop:$role] { format %.1f $v }] ,] \
        [distance [centre $inst] [dict get $anchors flop:$role]] $register $clock]
}
puts $handle ""
puts $handle [format "%-30s %-4s %s" cell pin net]
foreach row $table { puts $handle [format "%-30s %-4s %s" [plain [lindex $row 0]] [lindex $row 1] [plain [lindex $row 2]]] }
close $handle

set handle [open $reports/fix_cells.txt w]
foreach name [lsort [lmap inst [dict values $taken] { $inst getName }]] { puts $handle $name }
close $handle
set handle [open $reports/fix_nets.txt w]
foreach name [lsort [concat [dict keys $new_nets] [dict keys $touched]]] { puts $handle [plain $name] }
close $handle

puts "fix: [dict size $taken] spares taken, [dict size $new_nets] new nets, [dict size $touched] nets of release 1.4 changed"
foreach {role register clock next} $change_flops {
    puts "fix: $register is [[dict get $taken flop:$role] getName]"
}

# WIRES
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# TIMING OF THE CHANGE, GLOBAL ROUTES
proc report_change {stage} {
    set ends {}
    foreach {role register clock next} $::change_flops { lappend ends [[dict get $::taken flop:$role] getName]/D }
    lappend ends [$::read_flop getName]/D
    set starts [lmap {role register clock next} $::change_flops { [dict get $::taken flop:$role] getName }]
    foreach corner {SS FF} {
        foreach {delay kind} {max setup min hold} {
            set to [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $ends] -group_path_count 1 -sort_by_slack] 0]
            set from [lindex [find_timing_paths -path_delay $delay -corner $corner -from [get_cells $starts] -group_path_count 1 -sort_by_slack] 0]
            puts [format "fix: %s %s %s into the change %.1f ps, out of its flops %.1f ps" $stage $corner $kind \
                [get_property $to slack] [get_property $from slack]]
        }
        puts [format "fix: %s %s worst setup %.1f ps, hold %.1f ps" $stage $corner \
            [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    report_checks -path_delay max -to [get_pins $ends] -group_path_count 4 -format full_clock_expanded -digits 1 \
        > $::reports/${stage}_change_max.txt
    report_checks -path_delay min -to [get_pins $ends] -group_path_count 4 -format full_clock_expanded -digits 1 \
        > $::reports/${stage}_change_min.txt
}

estimate_parasitics -global_routing
report_change connected
save_stage 7_1_connected

# DETAILED ROUTE
# The router takes only the nets whose wires went; the rest of the routing stays as it is.
detailed_route -output_drc [file normalize $results/fix_drc.rpt] -verbose 1

# No cell may differ from release 1.4.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { puts "fix: added $name"; incr changed; continue }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "fix: changed $name"
        incr changed
    }
    dict unset cells_before $name
}
incr changed [dict size $cells_before]
if {$changed} { error "fix: $changed cells added, removed, moved or resized" }

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
read_spef $results/final.spef
report_change routed

save_stage final
