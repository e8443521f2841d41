source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOORPLAN_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item ok detail} {
    if {$ok} {
        puts "pass  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr ::failures
    }
}

proc um {value} { expr {double($value) / $::dbu} }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        lappend cells $inst
    }
}

# OUTLINE AND STARTING UTILIZATION
# The starting utilization counts the cells of the synthesized netlist, before scan and repair.
set synthesized 0.0
set handle [open $::env(CHECK_NETLIST)]
set text [read $handle]
close $handle
foreach {whole type} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $text] {
    set master [$db findMaster $type]
    if {$master ne "NULL"} {
        set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$synthesized / $die_width / $die_height}]
verdict outline [expr {abs($die_width / $die_height - $aspect_ratio) < 0.01}] \
    [format "%.2f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
verdict utilization [expr {abs($utilization - $start_utilization) <= 0.02}] \
    [format "%.3f of the die at synthesis, aim %.2f" $utilization $start_utilization]

# MACROS
set bank_rows {0 north 1 north 4 north 5 north 2 south 3 south 6 south 7 south}
set orientations {north,a MY north,b R0 south,a R180 south,b MX}
set bad {}
foreach inst $macros {
    if {![regexp {u_bank_([0-7])[./]u_sram_([ab])[./]u_macro$} [$inst getName] -> bank half]} {
        lappend bad "[$inst getName] in no bank"
        continue
    }
    set row [dict get $bank_rows $bank]
    set orient [$inst getOrient]
    if {$orient ne [dict get $orientations $row,$half]} { lappend bad "[$inst getName] $orient" }
    set place($bank,$half) [box_of $inst]
    lappend row_y($row) [lindex [box_of $inst] 1]
}
verdict macro_orientation [expr {[llength $macros] == 16 && ![llength $bad]}] \
    "[llength $macros] macros[expr {[llength $bad] ? ", wrong: [join $bad {, }]" : ""}]"
set rows_ok [expr {[info exists row_y(north)] && [info exists row_y(south)]
    && [llength [lsort -unique $row_y(north)]] == 1 && [llength [lsort -unique $row_y(south)]] == 1
    && [lindex $row_y(north) 0] > [lindex $row_y(south) 0]}]
verdict macro_rows $rows_ok "banks 0, 1, 4, 5 north and 2, 3, 6, 7 south, each row level"
set channels {}
foreach bank {0 1 2 3 4 5 6 7} {
    if {![info exists place($bank,a)] || ![info exists place($bank,b)]} continue
    lappend channels [format %.2f [um [expr {[lindex $place($bank,b) 0] - [lindex $place($bank,a) 2]}]]]
}
set channel_ok [expr {[llength $channels] == 8}]
foreach channel $channels {
    if {abs($channel - $bank_channel) > 0.2} { set channel_ok 0 }
}
verdict bank_channels $channel_ok "A to B of each bank: $channels um"

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
}
set narrow [expr {round($tap_pair_gap * $dbu)}]
set edges [list \
    [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]]]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach other [concat [lmap macro $macros { box_of $macro }] $edges] {
        lassign $other u0 v0 u1 v1
        if {$v1 > $y0 && $v0 < $y1 && $u0 - $x1 > 0 && $u0 - $x1 < $narrow} {
            lappend keep_outs [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        }
        if {$u1 > $x0 && $u0 < $x1 && $v0 - $y1 > 0 && $v0 - $y1 < $narrow} {
            lappend keep_outs [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend keep_outs [box_of $blockage] }
}
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [box_of $inst]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} { incr intruders; break }
    }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells in [llength $keep_outs] macro halos, narrow gaps and blockages"

# PINS
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set south_order [concat [bus_bits cube_tdata 256] [bus_bits cube_tuser 6] cube_tvalid cube_tlast cube_tready \
    [bus_bits cand_data 32] cand_valid cand_ready res_tvalid res_tlast res_tready [bus_bits res_tdata 512]]
set south {}
set misplaced {}
set pin_layers {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    lappend pin_layers [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set side [expr {$y < [$die dy] / 2 ? "south" : "north"}]
    if {[$shape yMin] > [$die yMin] && [$shape yMax] < [$die yMax]} { set side "side" }
    set wanted [expr {[regexp {^(cube|cand|res)_} $name] ? "south" : "north"}]
    if {$side ne $wanted} { lappend misplaced "$name $side" }
    if {$side eq "south"} { lappend south [list $name $x] }
    if {$name eq "core_clk"} { set clock_x [um $x] }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    "$signal_pins pins[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 9]" : ""}]"
set found [lmap pin [lsort -integer -index 1 $south] { lindex $pin 0 }]
set first_wrong [lsearch -exact [lmap a $found b $south_order { expr {$a eq $b} }] 0]
verdict south_order [expr {$found eq $south_order}] \
    [expr {$found eq $south_order ? "[llength $found] pins, cube, candidates, results, bit 0 west" \
        : "position $first_wrong holds [lindex $found $first_wrong], expected [lindex $south_order $first_wrong]"}]
verdict clock_pin [expr {[info exists clock_x] && abs($clock_x - $die_width / 2) < 2.0}] \
    "core_clk at [expr {[info exists clock_x] ? [format %.2f $clock_x] : "none"}], middle [format %.2f [expr {$die_width / 2}]]"

# SCAN CHAINS
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The next scan input or scan output that a net reaches, through buffers and inverters.
proc next_in_chain {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} { lappend queue [output_of $inst] }
        }
    }
    return {}
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

set scan_flops 0
set non_scan {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFF* $master]} { lappend non_scan [$inst getName] }
}
set stray [lsearch -all -inline -not -regexp $non_scan "^([join $scan_skip |])"]
verdict scan_flops [expr {$scan_flops > 0 && ![llength $stray]}] \
    "$scan_flops scan flops, [llength $non_scan] others[expr {[llength $stray] ? ", not synchronizers: [lrange $stray 0 4]" : ""}]"

# The scan flops in the logic cone of a net, a few gates back, as the stitching searches them.
proc cone_flops {net depth} {
    set found {}
    set nets [list $net]
    set seen {}
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    lappend found $inst
                } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set lengths {}
set chained 0
set broken {}
set mixed {}
set last_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set step [expr {$bterm eq "NULL" ? {} : [next_in_chain [$bterm getNet]]}]
    set length 0
    set clocks {}
    set inst NULL
    while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
        set inst [lindex $step 1]
        incr length
        dict set clocks [clock_port $inst] 1
        set step [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} { lappend broken $chain }
    if {$inst ne "NULL"} { lappend last_flops $inst }
    set wanted [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}]
    if {[dict keys $clocks] ne [list $wanted]} { lappend mixed "$chain: [dict keys $clocks]" }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lreplace $lengths $scan_ring_chain $scan_ring_chain]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict chain_ends [expr {![llength $broken]}] \
    "[expr {$scan_chains - [llength $broken]}] of $scan_chains chains run from scan_in to scan_out[expr {[llength $broken] ? ", broken: $broken" : ""}]"
verdict chain_lengths [expr {[tcl::mathfunc::max {*}$lengths] <= $scan_chain_max && $spread <= 2 && $chained == $scan_flops}] \
    "lengths $lengths, $chained of $scan_flops scan flops chained, core chains within $spread"
verdict chain_clocks [expr {![llength $mixed]}] \
    "chain $scan_ring_chain on ring_clk, the others on core_clk[expr {[llength $mixed] ? ", wrong: $mixed" : ""}]"

# A chain that ends on a flop sampling the other clock puts a synchronizer's first stage on a scan output.
set sampling {}
foreach inst $last_flops {
    set own [clock_port $inst]
    foreach from [cone_flops [[$inst findITerm D] getNet] 6] {
        if {[clock_port $from] ne $own} {
            lappend sampling [$inst getName]
            break
        }
    }
}
verdict chain_last_flops [expr {[llength $last_flops] == $scan_chains && ![llength $sampling]}] \
    "[llength $last_flops] chains end on a flop of their own clock's logic[expr {[llength $sampling] ? ", ending on a flop that samples the other clock: $sampling" : ""}]"

# ROUTING LAYERS
set top_signal_layer M7
proc layer_number {name} { string range $name 1 end }
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[layer_number $high] > [layer_number $top_signal_layer] || [layer_number $low] < 1} { set layers_ok 0 }
}
foreach layer [lsort -unique $pin_layers] {
    if {[layer_number $layer] > [layer_number $top_signal_layer]} { set layers_ok 0 }
}
verdict routing_layers $layers_ok \
    "signals $signal_layers, clocks $clock_layers, pins on [lsort -unique $pin_layers], none above $top_signal_layer"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
