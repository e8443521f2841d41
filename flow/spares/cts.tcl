# SPARE FLOPS ON THE TREE
# The base must keep release 1.3's clock arrivals. With the spare flops among its sinks the tree builder
# clustered the south band differently and clocked the port registers 32 ps earlier at SS, so the spare
# flops come off their clocks while the tree is built, which then has release 1.3's sinks, and are hung on
# the tree afterwards.
proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc detach_spare_flops {args} {
    set ::spare_clocks {}
    foreach inst [spare_flops] {
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} {
            error "spares: [$inst getName] is not clocked straight from a clock port"
        }
        dict set ::spare_clocks [$inst getName] [[lindex [$net getBTerms] 0] getName]
        $iterm disconnect
    }
    puts "spares: [dict size $::spare_clocks] spare flops off their clocks while the tree is built"
}

# The clock port that a net of the tree comes from through the tree's buffers alone, or nothing.
proc tree_source {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ni $::cts_buffers} { return "" }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Hung straight on the nearest leaf of a register, a spare flop far from any ungated register put up to
# 69 um of wire on that leaf, and the clock pins there reached 79 ps of slew at TT. Each cluster's flops of
# one clock therefore get a buffer of their own beside them, fed from the nearest pin of an ungated leaf
# net of that clock, and where that pin lies farther than spares_feed_reach, through a second buffer
# beside the pin, so that the leaf takes one input and no long wire. Fed from the trunk, the buffers
# loaded it and moved every register 9 ps later.
proc spare_clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

proc attach_spare_flops {args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set taps {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::cts_buffers} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers} continue
        set clock [tree_source $net]
        if {$clock eq ""} continue
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { dict lappend taps $clock [list $net $x $y] }
        }
    }

    set groups {}
    dict for {name clock} $::spare_clocks {
        regexp {^spare_([^_]+)_} $name -> cluster
        dict lappend groups "$cluster $clock" [$block findInst $name]
    }

    set master [[ord::get_db] findMaster $::spares_clock_buffer]
    set farthest {}
    dict for {group flops} $groups {
        lassign $group cluster clock
        if {![dict exists $taps $clock]} { error "spares: no ungated net of $clock" }
        set x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 0 }]] / [llength $flops]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 1 }]] / [llength $flops]}]
        set best ""
        foreach tap [dict get $taps $clock] {
            lassign $tap net u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_x $u
                set best_y $v
            }
        }
        set distance [expr {$best_distance / double($dbu)}]
        set feed $best
        if {$distance > $::spares_feed_reach} {
            set feed [spare_clock_buffer $master clkbuf_spare_${cluster}_${clock}_feed $best_x $best_y $best]
        }
        set leaf [spare_clock_buffer $master clkbuf_spare_${cluster}_$clock $x $y $feed]
        foreach flop $flops { [$flop findITerm CLK] connect $leaf }
        if {![dict exists $farthest $clock] || [dict get $farthest $clock] < $distance} { dict set farthest $clock $distance }
    }
    global_connect
    dict for {clock distance} $farthest {
        puts [format "spares: %s spare flops behind a buffer in each cluster, fed at most %.1f um from a pin of a leaf net" \
            $clock $distance]
    }
}

# PORT REGISTER ARRIVAL
# Release 1.3's tree clocked the port registers 14 ps after its mean at SS, since its result pin registers
# were spread wide behind their gate. The base's tree clocked them 13 ps earlier than release 1.3's, so the
# cells that drive the port registers' clock nets, leaf buffers and clock gates, each get one lightly loaded
# buffer in front, which keeps release 1.3's port arrival within the chip's 10 ps. A buffer after the leaf,
# with the leaf's whole load, added 37 ps.
proc port_register_pins {} {
    set pins {}
    set inputs [get_ports {cube_tdata* cube_tuser* cube_tvalid cube_tlast cand_data* cand_valid res_tready}]
    set outputs [get_ports {res_tdata* res_tvalid res_tlast cube_tready cand_ready}]
    foreach cell [get_cells -of_objects [get_fanout -from $inputs -endpoints_only]] {
        lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
    lappend pins {*}[get_fanin -to $outputs -startpoints_only]
    set kept {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[regexp {^(.*)/CLK$} $name -> inst] && [regexp {^(SDFH|DFF)} [get_property [get_cells $inst] ref_name]]} {
            dict set kept $name 1
        }
    }
    dict keys $kept
}

proc delay_port_registers {args} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inputs {}
    set registers [port_register_pins]
    foreach name $registers {
        set driver [[[$block findITerm $name] getNet] getFirstOutput]
        if {$driver eq "NULL"} { error "spares: the clock net of $name has no driver" }
        set cell [$driver getInst]
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { error "spares: [$cell getName] drives the clock of $name and has no clock input" }
        dict set inputs [$input getName] $input
    }
    set index 0
    dict for {name input} $inputs {
        lassign [$input getAvgXY] found x y
        insert_buffer -buffer_cell $::spares_port_clock_buffer -load_pins [get_pins $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_clock_buffer_$index -net_name port_clock_$index
        incr index
    }
    puts "spares: $index cells that clock [llength $registers] port registers each behind one more $::spares_port_clock_buffer"
}

trace add execution clock_tree_synthesis enter detach_spare_flops
trace add execution clock_tree_synthesis leave attach_spare_flops
trace add execution clock_tree_synthesis leave delay_port_registers

source [file join [file dirname [file normalize [info script]]] .. scripts cts.tcl]
