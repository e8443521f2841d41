# CLOCKS
create_clock -name core_clk -period 625 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan is off in functional mode, so the flops load their D inputs and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]    ;# synchronizers not bypassed

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# PORT DRIVERS AND LOADS
set south_outputs [get_ports {cube_tready cand_ready res_tdata[*] res_tvalid res_tlast}]
set north_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $south_outputs
set_load 10 $north_outputs

source /opt/signoff/sdc.tcl

# CUBE STREAM
set outside [at_mean_arrival core_clk]
set cube_inputs [get_ports {cube_tdata[*] cube_tuser[*] cube_tvalid cube_tlast}]
set_input_delay {*}$outside -max 300 $cube_inputs
set_input_delay {*}$outside -min 0 $cube_inputs
set_output_delay {*}$outside -max 300 [get_ports cube_tready]
set_output_delay {*}$outside -min 0 [get_ports cube_tready]

# CANDIDATES
set cand_inputs [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$outside -max 250 $cand_inputs
set_input_delay {*}$outside -min 0 $cand_inputs
set_output_delay {*}$outside -max 250 [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# RESULTS
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$outside -max 330 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 330 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]

# REGISTER RING
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# SCAN PORTS
# The chains shift in shift mode only. Here the scan inputs are held and the scan outputs are not observed,
# so each is bounded to one period of its chain's clock instead of given a budget.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_max_delay -ignore_clock_latency 625 -from $core_scan_inputs
set_false_path -hold -from $core_scan_inputs    ;# held in this mode
set_max_delay -ignore_clock_latency 625 -to $core_scan_outputs
set_false_path -hold -to $core_scan_outputs    ;# not observed in this mode
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[0]}]    ;# ring clock chain
set_false_path -hold -from [get_ports {scan_in[0]}]    ;# held in this mode
set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out[0]}]    ;# ring clock chain
set_false_path -hold -to [get_ports {scan_out[0]}]    ;# not observed in this mode

# RESETS
# Both resets are asserted asynchronously, so they are bounded to one period of their clock instead of timed
# against it. The bound also holds the assertion that passes a synchronizer on to the flops of its domain.
set_max_delay -ignore_clock_latency 625 -from [get_ports core_rst_n]    ;# core clock period
set_false_path -hold -from [get_ports core_rst_n]    ;# asynchronous assertion
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]    ;# ring clock period
set_false_path -hold -from [get_ports ring_rst_n]    ;# asynchronous assertion

# CLOCK CROSSINGS
# A synchronizer's first stage samples a level from the other clock, so the path into it is bounded to one
# period of its own clock instead of timed.
set ring_to_core_syncs [get_pins {u_cfg_cdc.u_cfg_req_sync.meta*/D u_cfg_cdc.u_status_ack_sync.meta*/D}]
set core_to_ring_syncs [get_pins {u_cfg_cdc.u_cfg_ack_sync.meta*/D u_cfg_cdc.u_status_req_sync.meta*/D}]
set_max_delay -ignore_clock_latency 625 -from [get_clocks ring_clk] -to $ring_to_core_syncs    ;# request and acknowledge
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_syncs    ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $core_to_ring_syncs    ;# request and acknowledge
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_syncs    ;# asynchronous clocks

# The holding registers change only while request and acknowledge are both low, and the far side copies them
# at least two of its own cycles after it first samples the request, so one period of the capturing clock
# bounds each copy.
set cfg_hold [get_cells {u_cfg_cdc.cfg_hold*}]
set cfg_staged [get_pins {u_cfg_cdc.staged*/D}]
set status_snapshot [get_cells {u_cfg_cdc.snapshot*}]
set status_copy [get_pins {u_ring_node.status_*/D}]
set_max_delay -ignore_clock_latency 625 -from $cfg_hold -to $cfg_staged    ;# configuration copy
set_false_path -hold -from $cfg_hold -to $cfg_staged    ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from $status_snapshot -to $status_copy    ;# status copy
set_false_path -hold -from $status_snapshot -to $status_copy    ;# asynchronous clocks
