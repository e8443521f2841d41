# PLATFORM
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set design_top ddm_demux
set site asap7sc7p5t
set vts {R L SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vts { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef]

# The macro view comes last because the first Liberty file sets the time unit (ps).
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach vt {RVT LVT SLVT} {
        lappend libs($corner) \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs($corner) $platform_dir/lib/NLDM/fakeram7_256x256.lib
}
set rc_file $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set layout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt $vts { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]

# SYNTHESIS
# DFFHQx4 has Q but no scan twin, and scan flops and gates are put in by the flow or the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set slvt_share_max 0.25
set slvt_share_layout 0.24          ;# repair keeps a point in hand below the limit

# FLOORPLAN
set die_size {461.16 230.58}        ;# um, frozen with the RTL; empty derives it from the synthesized area
set start_utilization 0.56
set aspect_ratio 2.0                ;# width over height
set core_margin_x 1.08
set core_margin_y 2.16
set bank_channel 14.0               ;# between the A and B macros of a bank
set middle_channel 14.0             ;# between the north and south macro rows
set centre_column 100.0
set macro_halo 1.08
set tap_pair_gap 5.0                ;# narrower gaps beside macros are blocked

# PINS
set pin_layer M5
set pin_width 0.024
set pin_length 0.6
set pin_end_margin 4.0              ;# from the die corners

# POWER GRID
# M6 and M8 pairs share their pitch and the distance between their VDD and VSS straps, so that each M8 pair
# lies over an M6 pair and joins it by stacked vias.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set pair_distance 2.8               ;# VDD to VSS centre, M6 and M8
set m6_width 0.288
set m6_pitch 7.2                    ;# north and south of the gather band
set m6_gather_width 0.16            ;# the narrowest that takes an M5 via
set m6_gather_pitch 21.6
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_spacing 1.2
set m9_pitch 43.2
set m7_landing_pitch 0.32           ;# one V6 and V7 stack every five M7 tracks along an M6 and M8 pair
set gather_reach 37.0               ;# the read pins lie this far from the middle channel

# PLACEMENT
set tap_distance 25
set place_density 0.60
set max_fanout 24

# SCAN
set scan_chains 20
set scan_chain_max 1500
set scan_ring_chain 0
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$}
set scan_flop_target {SDFHx\1_ASAP7_75t_\2}
set scan_skip {u_core_reset_sync u_ring_reset_sync}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 30                 ;# ps, within the port registers' 5% of the period
set sram_clock_lead 100             ;# ps, SRAM clock pins ahead of the lane registers
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_feed_reach 150             ;# um from a bank's clock pins to the tree nets tried as its feed
set sram_feed_trials 6
set hold_margin 5                   ;# ps at FF, before extraction
set routed_hold_margin 2            ;# ps, on extracted wires

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# FINISH
# Each threshold has its own fill, so that the implant layers of a row stay continuous.
set fill_cells [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
