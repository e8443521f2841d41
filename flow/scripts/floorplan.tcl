source [file join [file dirname [file normalize [info script]]] load.tcl]

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries SS
read_verilog $netlist
link_design $design_top
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# DIE SIZE
# The outline is a 2:1 rectangle at the starting utilization of the synthesized cells and the macros.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set die_height [expr {sqrt(($cell_area + $macro_area) / $start_utilization / $aspect_ratio)}]
    set die_height [expr {2 * $row_height * round($die_height / $row_height / 2)}]
    set die_width [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $die_width $die_height [expr {($cell_area + $macro_area) / $die_width / $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $tracks_file

# MACROS
# Bank pairs 0-1 and 4-5 form the north row and 2-3 and 6-7 the south row, on either side of the centre
# column. The A macro of a bank is mirrored so that its pins face the B macro across the bank channel, and the
# south row is flipped so that the read pins of both rows face the middle channel.
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        break
    }
}
set bank_width [expr {2 * $macro_width + $bank_channel}]
set band [expr {$row_height * floor(($die_height - 2 * $macro_height - $middle_channel) / 2 / $row_height)}]
set row_y(south) $band
set row_y(north) [expr {$row_height * ceil(($band + $macro_height + $middle_channel) / $row_height)}]
set core_left $core_margin_x
set core_right [expr {$die_width - $core_margin_x}]
set column [expr {min($centre_column, $core_right - $core_left - 4 * $bank_width - 4 * $site_width)}]
if {$column < $centre_column} {
    puts "floorplan: the die leaves a centre column of [format %.2f $column] um only"
}
set bank_x(0) $core_left
set bank_x(1) [expr {$site_width * floor(($die_width / 2 - $column / 2 - $bank_width) / $site_width)}]
set bank_x(4) [expr {$site_width * ceil(($die_width / 2 + $column / 2) / $site_width)}]
set bank_x(5) [expr {$site_width * floor(($core_right - $bank_width) / $site_width) - $site_width}]
set b_offset [expr {$site_width * ceil(($macro_width + $bank_channel) / $site_width)}]
foreach {south north} {2 0 3 1 6 4 7 5} { set bank_x($south) $bank_x($north) }
set bank_row(0) north; set bank_row(1) north; set bank_row(4) north; set bank_row(5) north
set bank_row(2) south; set bank_row(3) south; set bank_row(6) south; set bank_row(7) south
set orient(north,a) MY
set orient(north,b) R0
set orient(south,a) R180
set orient(south,b) MX

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_bank_([0-7])[./]u_sram_([ab])[./]u_macro$} [$inst getName] -> bank half]} {
        error "floorplan: macro [$inst getName] belongs to no bank"
    }
    set x [expr {$half eq "a" ? $bank_x($bank) : $bank_x($bank) + $b_offset}]
    set row $bank_row($bank)
    place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orient($row,$half)
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 16} { error "floorplan: placed $placed macros, expected 16" }

# HALOS AND BLOCKAGES
# Gaps beside a macro that are too narrow for a tap pair and a few cells are blocked, so that no cell lands
# where no tap can reach it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]
set core_box [$block getCoreArea]
set edge_boxes [list \
    [list 0 0 [$core_box xMin] $die_top] [list [$core_box xMax] 0 $die_right $die_top] \
    [list 0 0 $die_right [$core_box yMin]] [list 0 [$core_box yMax] $die_right $die_top]]
set narrow [expr {round($tap_pair_gap * $dbu)}]
set blocked 0
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach other [concat $macro_boxes $edge_boxes] {
        lassign $other u0 v0 u1 v1
        if {$v1 > $y0 && $v0 < $y1 && $u0 - $x1 > 0 && $u0 - $x1 < $narrow} {
            odb::dbBlockage_create $block $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]
            incr blocked
        }
        if {$u1 > $x0 && $u0 < $x1 && $v0 - $y1 > 0 && $v0 - $y1 < $narrow} {
            odb::dbBlockage_create $block [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0
            incr blocked
        }
    }
}
puts "floorplan: $blocked narrow gaps blocked"

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# PINS
# South edge, west to east: cube, candidates, results, each bus bit 0 first. The control bits of the cube and
# the candidates follow their data and those of the results lead it, so all three meet near the centre column.
set track_pitch 0.048
set track_offset 0.012
proc snap_to_track {x} {
    expr {$::track_offset + $::track_pitch * round(($x - $::track_offset) / $::track_pitch)}
}
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
proc place_row {names from to y} {
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set index 0
    foreach name $names {
        set x [snap_to_track [expr {$from + $index * $step}]]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
            -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
        incr index
    }
}

set west_group [concat [bus_bits cube_tdata 256] [bus_bits cube_tuser 6] cube_tvalid cube_tlast cube_tready \
    [bus_bits cand_data 32] cand_valid cand_ready]
set east_group [concat res_tvalid res_tlast res_tready [bus_bits res_tdata 512]]
set centre [expr {$die_width / 2}]
place_row $west_group $pin_end_margin [expr {$centre - 3.0}] 0
place_row $east_group [expr {$centre - 1.0}] [expr {$die_width - $pin_end_margin}] 0

# North edge: the core clock and reset at the middle, the register ring west of them, and the scan pins of
# each core chain above the strip of the die that the chain covers, moved clear of those two groups.
set north {}
lappend north [list core_rst_n [expr {$centre - 0.5}]] [list core_clk $centre]
lappend north [list scan_en [expr {$centre + 0.5}]] [list scan_mode [expr {$centre + 1.0}]]
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 32] [bus_bits ring_out_data 32] \
    ring_out_valid scan_in\[0\] scan_out\[0\]]
set ring_end [expr {$centre - 12.0}]
set ring_start [expr {$ring_end - 0.5 * [llength $ring_pins]}]
set x $ring_start
foreach name $ring_pins {
    lappend north [list $name $x]
    set x [expr {$x + 0.5}]
}
set strip [expr {$die_width / ($scan_chains - 1)}]
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    set x [expr {($chain - 0.5) * $strip}]
    if {$x > $ring_start - 1.0 && $x < $ring_end + 1.0} {
        set x [expr {$x - $ring_start < $ring_end - $x ? $ring_start - 1.0 : $ring_end + 1.0}]
    }
    if {abs($x - $centre) < 3.0} {
        set x [expr {$x < $centre ? $centre - 3.0 : $centre + 3.0}]
    }
    lappend north [list "scan_in\[$chain\]" [expr {$x - 0.25}]] [list "scan_out\[$chain\]" [expr {$x + 0.25}]]
}
set least_step [expr {4 * $track_pitch}]
set last -1e9
foreach pin [lsort -real -index 1 $north] {
    lassign $pin name x
    set x [snap_to_track [expr {max($x, $last + $least_step, $pin_end_margin)}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
        -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set last $x
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3

# M6 runs at the dense pitch outside the gather band and at a third of it inside, on one phase, so the M8
# pairs sit over every third dense pair and over every sparse one.
set gather_low [expr {$row_y(south) + $macro_height - $gather_reach}]
set gather_high [expr {$row_y(north) + $gather_reach}]
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]
set phase 1.0
set dense_low {}
set sparse {}
set dense_high {}
for {set y $phase} {$y + $pair_distance + $m6_width < $core_top - $core_bottom} {set y [expr {$y + $m6_pitch}]} {
    set absolute [expr {$core_bottom + $y}]
    set step [expr {round(($y - $phase) / $m6_pitch)}]
    if {$absolute + $pair_distance < $gather_low} {
        lappend dense_low $y
    } elseif {$absolute > $gather_high} {
        lappend dense_high $y
    } elseif {$step % round($m6_gather_pitch / $m6_pitch) == 0} {
        lappend sparse $y
    }
}
foreach run [list $dense_low $dense_high] {
    if {![llength $run]} continue
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$pair_distance - $m6_width}] \
        -pitch $m6_pitch -offset [lindex $run 0] -number_of_straps [llength $run]
}
if {[llength $sparse]} {
    add_pdn_stripe -grid core -layer M6 -width $m6_gather_width \
        -spacing [expr {$pair_distance - $m6_gather_width}] -pitch $m6_gather_pitch \
        -offset [expr {[lindex $sparse 0] + ($m6_width - $m6_gather_width) / 2}] -number_of_straps [llength $sparse]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$pair_distance - $m8_width}] \
    -pitch $m8_pitch -offset [expr {$phase + ($m6_width - $m8_width) / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 run parallel, so one via array over their overlap would leave an M7 landing as long as the
# strap, where M7 may be 0.64 um wide at most. The cuts are split into single V6 and V7 stacks instead. The
# wide V6 cut of the power rule is kept out, because its landing is too short for M7 and its cuts too close.
add_pdn_connect -grid core -layers {M6 M8} -split_cuts [list M7 $m7_landing_pitch] -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -macro -cells fakeram7_256x256 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
