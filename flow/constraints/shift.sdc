# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: every flop loads its scan input, clock gates are held open and the reset synchronizers pass their pins through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]    ;# synchronizers bypassed

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core_inputs [get_ports {core_rst_n cube_tdata[*] cube_tuser[*] cube_tvalid cube_tlast cand_data[*] cand_valid res_tready}]
set core_outputs [get_ports {cube_tready cand_ready res_tdata[*] res_tvalid res_tlast}]
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING CLOCK PORTS
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid scan_in[0]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[0]}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift mode and no chain crosses between them, so the functional crossings
# keep a bound of one period.
set ring_to_core_syncs [get_pins {u_cfg_cdc.u_cfg_req_sync.meta*/D u_cfg_cdc.u_status_ack_sync.meta*/D}]
set core_to_ring_syncs [get_pins {u_cfg_cdc.u_cfg_ack_sync.meta*/D u_cfg_cdc.u_status_req_sync.meta*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to $ring_to_core_syncs    ;# request and acknowledge
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_syncs    ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $core_to_ring_syncs    ;# request and acknowledge
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_syncs    ;# asynchronous clocks

# The holding registers are copied by the far side only after it has sampled the request, as in functional mode.
set cfg_hold [get_cells {u_cfg_cdc.cfg_hold*}]
set cfg_staged [get_pins {u_cfg_cdc.staged*/D}]
set status_snapshot [get_cells {u_cfg_cdc.snapshot*}]
set status_copy [get_pins {u_ring_node.status_*/D}]
set_max_delay -ignore_clock_latency 10000 -from $cfg_hold -to $cfg_staged    ;# configuration copy, one period
set_false_path -hold -from $cfg_hold -to $cfg_staged    ;# held while the copy is taken
set_max_delay -ignore_clock_latency 10000 -from $status_snapshot -to $status_copy    ;# status copy, one period
set_false_path -hold -from $status_snapshot -to $status_copy    ;# held while the copy is taken
