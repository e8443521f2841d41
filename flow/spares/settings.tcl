# SPARE CLUSTERS
# Every cluster holds this mix in LVT. Each kind's inputs go to the cluster's TIEHI (high) or TIELO (low), so
# that both tie cells have loads, 13 and 17 inputs.
set spare_mix {
    nand2 NAND2x1 2 high
    nor2  NOR2x1  2 low
    inv   INVx2   2 low
    buf   BUFx2   1 low
    aoi22 AOI22x1 1 high
    oai22 OAI22x1 1 low
    xnor2 XNOR2x1 1 high
    nand3 NAND3x1 1 high
    nor3  NOR3x1  1 low
    flop  SDFHx1  2 low
}
set spare_vt L
set spare_pitch 20.0                ;# um, along each strip and over the centre column
set spare_reach 25.0                ;# um, Manhattan, from any logic cell to a cluster
set spare_ring_reach 25.0           ;# um, a cluster this near a ring register adds a ring_clk flop
set spare_search_rows 40            ;# rows above and below a cluster's point searched for free sites

# CLOCK TREE
set spares_port_clock_buffer BUFx4_ASAP7_75t_SL  ;# the port registers' extra stage
set spares_clock_buffer BUFx4_ASAP7_75t_SL       ;# each cluster's spare flops of one clock
set spares_feed_reach 10.0                       ;# um of wire that a leaf net may take to a spare buffer

# ROUTED ECO
# Sign-off read setup 2.6 ps below the flow's own extraction on spares-a4 (+0.1 against +2.7 ps), so the
# ECO stage repairs every path under 6 ps here.
set eco_setup_margin 6              ;# ps, on the flow's own extraction
