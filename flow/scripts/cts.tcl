source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 4_3_placed {SS FF}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wire at 51 ohm/um, while the trunks run on M5 and above at about 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Synthesis gives RVT clock gates and the tree is built of SLVT buffers. RVT slows down more from FF to SS, so
# branches behind gates that were balanced at SS arrived 40 ps early at FF. Each gate takes the tree's threshold.
foreach inst [get_cells -filter "ref_name =~ ICG*_R"] {
    set master [regsub {_R$} [get_property $inst ref_name] _SL]
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

# SRAM CLOCK PINS
# The macros come off the core clock before the tree is built, or the builder gives them a tree of their own
# with an arrival far from the registers'. They are hung on the register tree afterwards.
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {u_bank_([0-7])} [$inst getName] -> bank
    set iterm [$inst findITerm clk]
    dict lappend bank_clock_pins $bank $iterm
    $iterm disconnect
}

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# The port delays count from the registers' mean clock arrival once the tree is built, so the constraints
# are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK ARRIVAL
# Each bank's two clock pins get a buffer beside them, fed from an ungated net of the core clock tree whose
# arrival lies the chosen lead ahead of the lane registers' mean. The early macro clock gives the gather path
# from the macros into the lane registers that much more time, and the macros' inputs more hold.
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

proc ungated {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    }
    return 0
}

set lane_pins [get_pins -of_objects [get_cells u_band_rotate.lanes*] -filter "name == CLK"]
set lane_arrival [mean [lmap pin $lane_pins { get_property $pin arrival_max_rise }]]
set target [expr {$lane_arrival - $sram_clock_lead}]

set feeds {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_buffers || ![ungated $inst]} continue
    set pin [get_pins [$inst getName]/Y]
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "core_clk"} continue
    lassign [$inst getLocation] x y
    lappend feeds [list [$inst getName] [get_property $pin arrival_max_rise] $x $y]
}

# A feed's wire to the buffer beside the macros adds about 0.3 ps per um on the clock layers. That rough
# figure only ranks the feeds within reach, and the best few are then tried and measured.
set wire_delay_per_um 0.3

proc distance {feed x y} {
    lassign $feed name arrival feed_x feed_y
    expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($::dbu)}
}

proc feed_net {feed} {
    [[ord::get_db_block] findITerm "[lindex $feed 0]/Y"] getNet
}

proc feed_buffer {buffer feed} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [feed_net $feed]
    estimate_parasitics -placement
}

# Each bank starts on the nearest feed, whose short wire gives the delay of the buffer and the macros' pins.
dict for {bank iterms} $bank_clock_pins {
    set x [mean [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]]
    set y [mean [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]]
    set nearest [lindex [lsort -real -index 0 [lmap feed $feeds { list [distance $feed $x $y] $feed }]] 0 1]
    foreach iterm $iterms { $iterm connect [feed_net $nearest] }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [lmap iterm $iterms { get_pins [$iterm getName] }] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name sram_clock_buffer_$bank -net_name sram_clock_$bank
    set buffer [[[lindex $iterms 0] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    set macro_pin [get_pins [[lindex $iterms 0] getName]]
    estimate_parasitics -placement
    set local_delay [expr {[get_property $macro_pin arrival_max_rise] - [lindex $nearest 1]}]

    set ranked {}
    foreach feed $feeds {
        set reach [distance $feed $x $y]
        if {$reach > $sram_feed_reach} continue
        set guess [expr {[lindex $feed 1] + $local_delay + $wire_delay_per_um * $reach}]
        lappend ranked [list [expr {abs($guess - $target)}] $feed]
    }
    set best $nearest
    set best_gap [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
    foreach trial [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_feed_trials - 1}]] {
        set feed [lindex $trial 1]
        feed_buffer $buffer $feed
        set gap [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
        if {$gap < $best_gap} {
            set best $feed
            set best_gap $gap
        }
    }
    feed_buffer $buffer $best
    set_dont_touch [get_cells [$buffer getName]]
    set arrival [get_property $macro_pin arrival_max_rise]
    puts [format "cts: bank %s macros clocked at %.1f ps, %.1f ahead of the lane registers, fed from %s" \
        $bank $arrival [expr {$lane_arrival - $arrival}] [lindex $best 0]]
}

# REPAIR
# Setup is repaired at SS and hold at FF, with a small margin for the difference between these estimates and
# extraction. The macros' inputs need about 50 ps of hold.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
keep_slvt_budget $slvt_share_layout
detailed_placement
check_placement -verbose

save_stage 5_cts
