source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 4_shift.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SIGNAL_SLEW_LIMIT)]} {
  set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]
}
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Crowding Metal2 with pin access slows detailed routing, so the global router leaves more
# of the lower layers free.
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# diodes beside block pins, before the first route
source [file join [file dirname [info script]] diodes.tcl]
keep_sram_pins_low
keep_partition_pins_low
place_pin_diodes grt
global_connect
detailed_placement

global_route -congestion_iterations 50 -congestion_report_file [file join $::env(REPORTS) 5_1_congestion.rpt] -verbose

# Clock trim. The repairs since the tree stage have moved cells, so each clock's arrivals are
# judged again, nominal, on the placement estimate with the measured clock wire: the global
# route's own estimate was no closer to the extraction. Early leaf groups and partition pins get
# their delay buffers as in the tree stage, the router takes their wires incrementally, and the
# hold repair below follows the trim.
source [file join [file dirname [info script]] clock.tcl]
unset_timing_derate
estimate_parasitics -global_routing
arrival_summary 5_1_grt_clock.txt "global route, the router's estimate, nominal" w
clock_wire_rc balance
arrival_summary 5_1_grt_clock.txt "global route, placement estimate, nominal" a
global_route -start_incremental
set trimmed [pad_early clock_trim $::env(CTS_SKEW_WINDOW)]
if {[info exists ::env(PARTITION_LATENCY)]} {
  incr trimmed [align_partition_pins clock_trim_partition]
}
puts "clock trim: $trimmed delay buffers"
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) 5_1_congestion_trim.rpt]
estimate_parasitics -placement
arrival_summary 5_1_grt_clock.txt "after the trim, placement estimate, nominal" a
clock_wire_rc platform
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SIGNAL_SLEW_LIMIT)]} {
  set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]
}

# repair with the routed wires' parasitics, scan_mode and scan_en judged as well
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) 5_1_congestion_repair.rpt]

# diodes on the nets that break the antenna rule, from the global route
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)

# The diodes load nets that the repair above has already judged, so slew, capacitance and hold
# are repaired again with them. The top's report after this stage had kept four hold misses
# (-0.079 ns) that the first hold repair had cleared before the diodes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
global_route -start_incremental

# diodes again, for block pins and gates that the repairs moved to new nets
place_pin_diodes grt_repair
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) 5_1_congestion_diodes.rpt]
check_placement -verbose
global_connect

write_db [file join $::env(RESULTS) 5_1_grt.odb]

set stage 5_1_grt
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
