source /opt/signoff/sdc.tcl

# clocks: the tester's one clock on every clock port
create_clock -name scan_clk -period 50.0 [get_ports {core_clk fabric_clk lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode: the tester drives every reset from its pin
set_case_analysis 1 [get_ports scan_mode]
# clock gates open and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# scan_clk: chains
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_input_delay {*}$scan_outside -max 20.0 $scan_inputs
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -max 20.0 [get_ports scan_out*]

# scan_clk: every other port, held by the tester while the chains shift
set held_inputs [get_ports {core_rst_n fabric_rst_n lane*_rst_n lane*_data* lane*_parity lane*_soc lane*_valid lane*_pair* frame*_tready ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set held_outputs [get_ports {frame*_tdata* frame*_tkeep* frame*_tlast frame*_tvalid frame*_tid* frame*_tuser* ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$scan_outside -min 0.0 $held_inputs
set_input_delay {*}$scan_outside -max 20.0 $held_inputs
set_output_delay {*}$scan_outside -min 0.0 $held_outputs
set_output_delay {*}$scan_outside -max 20.0 $held_outputs

# register bridge between the fabric tree and the later core tree
set fabric_side [get_cells {u_csr_bridge.request_fabric_reg u_csr_bridge.request_tag_reg u_csr_bridge.held_* u_csr_bridge.fabric_released_reg}]
set core_capture [get_pins {u_csr_bridge.u_request_sync.stage1_reg/D u_csr_bridge.access_*_core*/D u_csr_bridge.access_tag_reg/D u_csr_bridge.u_fabric_reset_sync.stage1_reg/D}]
set core_side [get_cells {u_csr_bridge.ack_core_reg u_csr_bridge.ack_tag_reg u_csr_bridge.ack_rdata*}]
set fabric_capture [get_pins {u_csr_bridge.u_ack_sync.stage1_reg/D u_csr_bridge.access_rdata*/D u_csr_bridge.fabric_state*/D u_csr_bridge.request_fabric_reg/D u_csr_bridge.access_done_reg/D u_csr_bridge.access_error_reg/D}]
# The request and its held address, data and tag, and the fabric reset register, reach flops that
# take their scan input while scan_en is high, so their D paths are never captured and have no
# hold check. The exceptions end on the D pins only, so that a chain that passes between the
# two halves of the bridge keeps its hold check on the scan input. check-scan shifts every chain
# of the final netlists with these flops on them and fails on any bit taken from D. Bounded as
# in func.
set_max_delay 5.0 -ignore_clock_latency -from $fabric_side -to $core_capture
set_false_path -hold -from $fabric_side -to $core_capture
# the acknowledge and its held read data and tag reach flops that take their scan input, as above
set_max_delay 5.0 -ignore_clock_latency -from $core_side -to $fabric_capture
set_false_path -hold -from $core_side -to $fabric_capture
