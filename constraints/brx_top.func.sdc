source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
foreach lane {lane0 lane1 lane2 lane3} {
  create_clock -name ${lane}_clk -period 19.996 [get_ports ${lane}_clk]
}
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {lane*_clk fabric_clk}]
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

# core_clk: frame streams to the packet buffer
set core_outside [at_mean_arrival core_clk]
set frame_outputs [get_ports {frame*_tdata* frame*_tkeep* frame*_tlast frame*_tvalid frame*_tid* frame*_tuser*}]
set_output_delay {*}$core_outside -min 0.0 $frame_outputs
set_output_delay {*}$core_outside -max 4.0 $frame_outputs
set_input_delay {*}$core_outside -min 0.0 [get_ports frame*_tready]
set_input_delay {*}$core_outside -max 4.0 [get_ports frame*_tready]

# fabric_clk: AHB-Lite slave
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs

# lane clocks: each lane bus at the pin, against its own clock
foreach lane {lane0 lane1 lane2 lane3} {
  set bus [get_ports [list ${lane}_data* ${lane}_parity ${lane}_soc ${lane}_valid ${lane}_pair*]]
  set_input_delay -clock ${lane}_clk -min 3.0 $bus
  set_input_delay -clock ${lane}_clk -max 10.0 $bus
}

# scan chains, idle in this mode but timed against the clock of their chain: chain 4N of
# partition N on its lane clock, chain 23 on fabric_clk, the rest on core_clk
foreach chain {1 2 3 5 6 7 9 10 11 13 14 15 16 17 18 19 20 21 22} {
  set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -max 4.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -max 4.0 [get_ports "scan_out\[$chain\]"]
}
foreach {chain lane} {0 lane0 4 lane1 8 lane2 12 lane3} {
  set_input_delay -clock ${lane}_clk -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock ${lane}_clk -max 4.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock ${lane}_clk -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock ${lane}_clk -max 4.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_outside -max 4.0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_outside -max 4.0 [get_ports {scan_out[23]}]

# raw resets into their synchronizers, here and in the partitions
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
set core_reset_synchronizers [get_cells {u_core_reset.stage* u_csr_bridge.u_core_reset_fabric.stage*}]
set core_reset_pins [get_pins [lmap partition $partitions {string cat $partition /core_rst_n}]]
# core_rst_n asserts asynchronously in the core domain, the bridge's fabric half and each partition: bounded, no hold check
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [concat $core_reset_synchronizers $core_reset_pins]
set_false_path -hold -from [get_ports core_rst_n] -to [concat $core_reset_synchronizers $core_reset_pins]
# fabric_rst_n is the bus's HRESETn, released on a fabric_clk edge and clearing fabric flops only:
# the AHB-Lite input budget, with recovery and removal checked at each flop
set_input_delay {*}$fabric_outside -min 0.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -max 9.0 [get_ports fabric_rst_n]
# the bridge's core half takes the fabric reset from a fabric register into a synchronizer, and
# its running level goes back into one of the fabric half: bounded, no hold check
set fabric_released [get_cells u_csr_bridge.fabric_released_reg]
set core_running [get_cells u_csr_bridge.u_fabric_reset_sync.stage2_reg]
set_max_delay 5.0 -ignore_clock_latency -from $fabric_released -to [get_clocks core_clk]
set_false_path -hold -from $fabric_released -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from $core_running -to [get_clocks fabric_clk]
set_false_path -hold -from $core_running -to [get_clocks fabric_clk]
foreach lane {0 1 2 3} {
  # a lane reset asserts asynchronously in its partition's synchronizers: bounded, no hold check
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane${lane}/lane_rst_n]
  set_false_path -hold -from [get_ports lane${lane}_rst_n] -to [get_pins u_lane${lane}/lane_rst_n]
}

# register bridge between fabric_clk and core_clk
set fabric_side [get_cells {u_csr_bridge.request_fabric_reg u_csr_bridge.request_tag_reg u_csr_bridge.held_*}]
set core_side [get_cells {u_csr_bridge.ack_core_reg u_csr_bridge.ack_tag_reg u_csr_bridge.ack_rdata*}]
# the request enters a synchronizer, and the address, data and tag that it qualifies are held until it is seen: bounded, no hold check
set_max_delay 5.0 -ignore_clock_latency -from $fabric_side -to [get_clocks core_clk]
set_false_path -hold -from $fabric_side -to [get_clocks core_clk]
# the acknowledge enters a synchronizer, and the read data and tag that it qualifies are held until it is seen: bounded, no hold check
set_max_delay 5.0 -ignore_clock_latency -from $core_side -to [get_clocks fabric_clk]
set_false_path -hold -from $core_side -to [get_clocks fabric_clk]
