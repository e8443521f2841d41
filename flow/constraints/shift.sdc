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
# keep their bound of one period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]    ;# request and configuration
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]    ;# asynchronous clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]    ;# acknowledge and status
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]    ;# asynchronous clocks
