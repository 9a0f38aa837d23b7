source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name lane_clk -period 19.996 [get_ports lane_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: resets through their synchronizers, flops on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
# clock gates follow their enables and every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# core_clk: ports to and from the top, flop to flop with 4.0 ns of each cycle on the top's side
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {time_us* cmd_* csr_req csr_write csr_addr* csr_wdata*}]
set core_outputs [get_ports {arr_* rd_* csr_ack csr_rdata*}]
set_input_delay {*}$core_outside -min 0.2 $core_inputs
set_input_delay {*}$core_outside -max 4.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 4.0 $core_outputs

# lane_clk: lane bus at the pin, the block's budget plus 0.5 ns of the top's wire
set lane_inputs [get_ports {lane_data* lane_parity lane_soc lane_valid lane_pair*}]
set_input_delay -clock lane_clk -min 3.0 $lane_inputs
set_input_delay -clock lane_clk -max 10.5 $lane_inputs

# scan chains, idle in this mode but timed like the other ports: chain 0 on lane_clk, chains 1 to 3 on core_clk
set lane_outside [at_mean_arrival lane_clk]
set_input_delay {*}$lane_outside -min 0.2 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -max 4.0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -max 4.0 [get_ports {scan_out[0]}]
set core_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -min 0.2 $core_chains_in
set_input_delay {*}$core_outside -max 4.0 $core_chains_in
set_output_delay {*}$core_outside -min 0.0 $core_chains_out
set_output_delay {*}$core_outside -max 4.0 $core_chains_out

# raw resets into their synchronizers
set lane_reset_synchronizers [get_cells {u_lane_reset.stage* u_buffer_core_reset.stage*}]
set core_reset_synchronizers [get_cells {u_core_reset.stage* u_lane_reset.stage* u_buffer_core_reset.stage*}]
# lane_rst_n asserts asynchronously on the write side and enters the read side's synchronizer as data: bounded, no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports lane_rst_n] -to $lane_reset_synchronizers
set_false_path -hold -from [get_ports lane_rst_n] -to $lane_reset_synchronizers
# core_rst_n asserts asynchronously in the core domain and both buffer sides: bounded, no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_synchronizers
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_synchronizers

# elastic buffer pointers
set write_gray [get_cells u_eb.u_wr_gray_sync.gray*]
set write_gray_sync [get_cells u_eb.u_wr_gray_sync.u_sync.stage1*]
set read_gray [get_cells u_eb.u_rd_gray_sync.gray*]
set read_gray_sync [get_cells u_eb.u_rd_gray_sync.u_sync.stage1*]
# the write pointer crosses to core_clk in Gray code: its datapath is bounded to keep the bits together, and hold between the unrelated clocks has no meaning
set_max_delay 5.0 -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync
# the read pointer crosses to lane_clk in Gray code: bounded the same way, no hold check
set_max_delay 5.0 -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync
