# STATUS COPY OF THE NEW LOSSES BIT
# The release's exception on the status copy ends at u_ring_node.status_*, while the ring copy of the
# snapshot's new losses bit (u_ring_node.new_losses) is set from it directly. The pair is held as the rest
# of the snapshot: one ring period, no hold check.
set new_losses_snapshot [get_cells u_cfg_cdc.snapshot_new_losses*]
set new_losses_copy [get_pins u_ring_node.new_losses*/D]
set_max_delay -ignore_clock_latency 10000 -from $new_losses_snapshot -to $new_losses_copy    ;# status copy
set_false_path -hold -from $new_losses_snapshot -to $new_losses_copy    ;# asynchronous clocks
