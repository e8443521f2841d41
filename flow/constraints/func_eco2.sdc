# STATUS COPY OF THE NEW LOSSES BIT
# The snapshot's new bit (u_cfg_cdc.snapshot_new_losses) and its ring copy (u_ring_node.new_losses) are
# spare flops of release 1.4, which the release's exception on u_cfg_cdc.snapshot* does not name. The
# pair is held as the rest of the snapshot: one ring period, no hold check.
set new_losses_snapshot [get_cells spare_c030_flop_0]
set new_losses_copy [get_pins spare_c054_ringflop_0/D]
set_max_delay -ignore_clock_latency 10000 -from $new_losses_snapshot -to $new_losses_copy    ;# status copy
set_false_path -hold -from $new_losses_snapshot -to $new_losses_copy    ;# asynchronous clocks
