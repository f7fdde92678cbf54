# CLOCKS
create_clock -name clk -period 6.944 [get_ports clk]
create_clock -name cfg_clk -period 27.778 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds test_mode and scan_en low, which selects the reset synchronizers,
# enables the macros and takes the scan inputs of the flops and clock gates out of the paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 2.8 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.8 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

set dwell_inputs [get_ports {dwl_start dwl_beam[*]}]
set_input_delay {*}$core_outside -max 3.8 $dwell_inputs
set_input_delay {*}$core_outside -min 0.0 $dwell_inputs

set symbol_outputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_dwell sym_beam[*]}]
set_input_delay {*}$core_outside -max 3.1 [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max 3.1 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 13.9 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 13.9 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# SCAN PORTS
# Scan data moves only in shift mode, which has constraints of its own. Here the scan ports
# get a nominal outside delay of 1 ns against their chain's clock, which keeps every port
# constrained without an exception.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 1.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 1.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max 1.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 1.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# rst_n is asynchronous to both clocks. It clears the core reset synchronizer and enters the
# bridge's core-reset synchronizer as data. The input delay only gives its paths a start,
# the bound of one core period takes the place of the clock relation, and hold is not checked.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 6.944 -from [get_ports rst_n]
# No hold check on rst_n, because its release is resynchronized in both domains.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous too and only clears the configuration reset synchronizer.
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 6.944 -from [get_ports cfg_rst_n]
# No hold check on cfg_rst_n, because its release is resynchronized.
set_false_path -hold -from [get_ports cfg_rst_n]

# BRIDGE CROSSINGS
# Request level from cfg_clk into the core. The two-flop synchronizer resolves it, and the
# bound of one core period keeps the wire short enough for its settling time.
set_max_delay -ignore_clock_latency 6.944 -from [get_cells u_bridge.req_level_q*] -to [get_cells u_bridge.u_req_sync.stage1_q*]
# No hold check on the request level, because it is asynchronous to the capturing clock.
set_false_path -hold -from [get_cells u_bridge.req_level_q*] -to [get_cells u_bridge.u_req_sync.stage1_q*]

# Held access, copied into the core only after the synchronized request rises. It has then
# been stable for at least two core cycles, so one core period bounds the wire.
set_max_delay -ignore_clock_latency 6.944 -from [get_cells u_bridge.held_*] -to [get_cells {u_bridge.acc_we_q* u_bridge.acc_addr_q* u_bridge.acc_wdata_q*}]
# The held access does not change while the core copies it, so its hold check is void.
set_false_path -hold -from [get_cells u_bridge.held_*] -to [get_cells {u_bridge.acc_we_q* u_bridge.acc_addr_q* u_bridge.acc_wdata_q*}]

# Acknowledge level from the core back to cfg_clk, through its own two-flop synchronizer.
set_max_delay -ignore_clock_latency 6.944 -from [get_cells u_bridge.ack_level_q*] -to [get_cells u_bridge.u_ack_sync.stage1_q*]
# No hold check on the acknowledge level, because it is asynchronous to the capturing clock.
set_false_path -hold -from [get_cells u_bridge.ack_level_q*] -to [get_cells u_bridge.u_ack_sync.stage1_q*]

# Read data, loaded on cfg_clk only when the synchronized acknowledge rises. It was written
# before the acknowledge level left the core, so one core period bounds the wire.
set_max_delay -ignore_clock_latency 6.944 -from [get_cells u_bridge.core_rdata_q*] -to [get_cells u_bridge.rdata_q*]
# The read data is stable while the configuration side loads it, so its hold check is void.
set_false_path -hold -from [get_cells u_bridge.core_rdata_q*] -to [get_cells u_bridge.rdata_q*]

