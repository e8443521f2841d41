# CLOCK TREE
# The SRAM's late derate at SS takes about 85 ps more of the gather than the release's 10%. The lane
# registers are clocked lane_clock_delay later (flow/eco3/cts.tcl), and the macros keep the release's
# feeds, so the lead grows by that delay.
set lane_clock_delay 75             ;# ps at SS, the lane registers later than the tree built them
set lane_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_lead 175             ;# ps, SRAM clock pins ahead of the lane registers
set tree_root_delay 15              ;# ps at SS, every core_clk register later than the tree built it
set tree_root_buffer BUFx4_ASAP7_75t_SL
set clock_delay_buffers_max 8
