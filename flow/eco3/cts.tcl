# LANE REGISTER CLOCK
# The SRAM's late derate leaves the gather about 85 ps shorter at SS than the release's 10% did, and no net
# of the tree within reach of the south banks is early enough to clock their macros that much sooner. The
# lane registers have a clock gate of their own, so buffers go in front of its clock input until the lanes
# arrive lane_clock_delay later at SS. The lanes feed the receive FFT, which has about 200 ps to spare.
proc lane_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_band_rotate.lanes* [$inst getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "eco3: the clock of [$inst getName] has no gate" }
            set cell [$driver getInst]
            if {[string match ICG* [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
        if {![string match ICG* [[$cell getMaster] getName]]} { error "eco3: no clock gate above [$inst getName]" }
        dict incr gates [$cell getName]
    }
    return $gates
}

proc lane_arrival {} {
    set pins [get_pins -of_objects [get_cells u_band_rotate.lanes*] -filter "name == CLK"]
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}

# Buffers of one cell go in front of the named input pins, one more at each of them per round, until the
# measure has moved by the delay asked for at SS.
proc delay_in_front {pins cell delay measure name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set start [$measure]
    set added 0
    while {[$measure] - $start < $delay} {
        if {$added >= $::clock_delay_buffers_max} {
            error [format "eco3: %d buffers move %s by %.1f ps only" $added $name [expr {[$measure] - $start}]]
        }
        foreach pin $pins {
            lassign [[$block findITerm $pin] getAvgXY] found x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${name}_delay_$added -net_name ${name}_delay_$added
        }
        incr added
        estimate_parasitics -placement
    }
    puts [format "eco3: %d buffers in front of %s, %s %.1f ps later at SS" $added $pins $name [expr {[$measure] - $start}]]
}

proc delay_lane_registers {args} {
    set gates [lane_clock_gates]
    puts "eco3: [tcl::mathop::+ {*}[dict values $gates]] lane registers behind [dict keys $gates]"
    delay_in_front [lmap gate [dict keys $gates] { string cat $gate /CLK }] $::lane_clock_buffer $::lane_clock_delay \
        lane_arrival lane_clock
}

# TREE ROOT
# Release 1.6 takes release 1.5's place in the chip, whose tree is release 1.4's. Its own tree came out about
# 17 ps earlier at SS and 11 ps at FF on the routed layout, so buffers go in front of the root buffer until
# every core_clk register arrives tree_root_delay later.
proc register_arrival {} {
    set pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"]
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}
}

proc delay_tree_root {args} {
    set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
            lappend roots [$iterm getName]
        }
    }
    if {[llength $roots] != 1} { error "eco3: core_clk drives [llength $roots] pins, not one root buffer" }
    delay_in_front $roots $::tree_root_buffer $::tree_root_delay register_arrival core_clk_root
}

trace add execution clock_tree_synthesis leave delay_lane_registers
trace add execution clock_tree_synthesis leave delay_tree_root

source [file join [file dirname [file normalize [info script]]] .. spares cts.tcl]
