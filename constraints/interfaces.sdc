source /opt/signoff/sdc.tcl

# ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# sample input, on clk
set sample_inputs [get_ports {sample_in_valid sample_in_data[*] sample_in_frame_start sample_in_scan_start}]
set_input_delay {*}[at_mean_arrival clk] -max 6.0 $sample_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $sample_inputs
set_output_delay {*}[at_mean_arrival clk] -max 6.0 [get_ports sample_in_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports sample_in_ready]

# metrology, on clk
set metrology_inputs [get_ports {metrology_valid metrology_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 5.4 $metrology_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $metrology_inputs

# ghost bins, on clk
set ghost_inputs [get_ports {ghost_in_valid ghost_in_data[*] ghost_in_last}]
set_input_delay {*}[at_mean_arrival clk] -max 4.8 $ghost_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $ghost_inputs
set_output_delay {*}[at_mean_arrival clk] -max 4.8 [get_ports ghost_in_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports ghost_in_ready]

# corrected output, on clk
set sample_outputs [get_ports {sample_out_valid sample_out_data[*] sample_out_frame_start sample_out_scan_start}]
set_input_delay {*}[at_mean_arrival clk] -max 4.8 [get_ports sample_out_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports sample_out_ready]
set_output_delay {*}[at_mean_arrival clk] -max 4.8 $sample_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $sample_outputs

# register port, on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}[at_mean_arrival reg_clk] -max 22.0 $register_inputs
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 $register_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max 22.0 $register_outputs
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 $register_outputs

# scan chains, seven on clk and the last on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.4 * [get_property [get_clocks clk] period]}]
set register_scan_delay [expr {0.4 * [get_property [get_clocks reg_clk] period]}]
set_input_delay {*}[at_mean_arrival clk] -max $core_scan_delay $core_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk] -max $core_scan_delay $core_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_out
set_input_delay {*}[at_mean_arrival reg_clk] -max $register_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max $register_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and reg_rst_n are asynchronous, so only a bound of one core period is kept on their paths
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register crossing
# the toggles and the held address, data and read data cross through synchronizers, so their paths are bounded to one core period
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# the same bound on the way back
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the same on the way back
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
