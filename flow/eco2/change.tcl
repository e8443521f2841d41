# GATE-LEVEL CHANGE
# One row a spare: its role (the name of the net that it drives, eco2_ROLE), its kind in the spare clusters,
# and its pins. A pin takes a new net by role, or a net of release 1.4 by a tag that fix.tcl finds by query.
# Each spare flop keeps SI, SE and CLK; QN stays on its scan net, which then also carries the register.
#
# Core side, core_clk:
#   loss_pending      <= core_rst | (~status_fill & (loss_pending | loss_event))
#   snapshot_new_losses <= status_fill ? (loss_pending | loss_event) : snapshot_new_losses
# Ring side, ring_clk, with flags_read = a FLAGS read frame for this node and clear = flags_read & data[3]:
#   new_losses        <= ring_rst | (status_load & snapshot_new_losses) | (new_losses & ~clear)
#   ring_out_data[3]  <= old next state | (flags_read & new_losses)
set change_gates {
    status_fill_n        inv    {A tag:status_fill}
    loss_any             nand3  {A tag:cand_dropped_n B tag:frame_error_n C flop:loss_pending}
    loss_any_n           inv    {A loss_any}
    loss_pending_next    oai22  {A1 tag:core_reset_n A2 tag:core_reset_n B1 tag:status_fill B2 loss_any_n}
    snapshot_next        oai22  {A1 status_fill_n A2 loss_any_n B1 tag:status_fill B2 flop:snapshot_new_losses}
    frame_high_n         nand3  {A tag:ring_in_valid B tag:ring_in_data[31] C tag:ring_in_data[28]}
    address_high_n       nand3  {A tag:ring_in_data[21] B tag:ring_in_data[20] C tag:ring_in_data[18]}
    node_low_a           nor3   {A tag:ring_in_data[30] B tag:ring_in_data[29] C tag:ring_in_data[27]}
    node_low_b           nor3   {A tag:ring_in_data[26] B tag:ring_in_data[25] C tag:ring_in_data[24]}
    address_low_a        nor3   {A tag:ring_in_data[23] B tag:ring_in_data[22] C tag:ring_in_data[19]}
    address_low_b        nor2   {A tag:ring_in_data[17] B tag:ring_in_data[16]}
    frame_low_n          nand3  {A node_low_a B node_low_b C address_low_a}
    flags_match          nor3   {A frame_high_n B address_high_n C frame_low_n}
    flags_read_n         nand2  {A flags_match B address_low_b}
    clear_n              nand3  {A flags_match B address_low_b C tag:ring_in_data[3]}
    read_old_n           inv    {A tag:read_old}
    read_next            oai22  {A1 read_old_n A2 read_old_n B1 flags_read_n B2 flop:new_losses}
    snapshot_high        inv    {A flop:snapshot_new_losses}
    new_losses_high      inv    {A flop:new_losses}
    new_losses_keep_n    aoi22  {A1 tag:status_load A2 snapshot_high B1 new_losses_high B2 clear_n}
    new_losses_next      nand2  {A new_losses_keep_n B tag:ring_reset_n}
}

# Spare flops: the RTL register that each becomes, its clock and its D.
set change_flops {
    loss_pending         u_cfg_cdc.loss_pending          core_clk  loss_pending_next
    snapshot_new_losses  u_cfg_cdc.snapshot_new_losses   core_clk  snapshot_next
    new_losses           u_ring_node.new_losses          ring_clk  new_losses_next
}

# The flop whose D the read bit takes over.
set change_read_flop {u_ring_node.ring_out_data[3]}
