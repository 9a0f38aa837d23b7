source [file join [file dirname [info script]] diodes.tcl]

# slew and capacitance repair on extracted wires, scan_mode judged as well
proc repair_routed_design {} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)
  set_case_analysis 0 [get_ports scan_mode]
}

# The nets that a repair makes have no extracted wires and are sized on a wire load model:
# four sg13g2_buf_1 wire buffers placed 500 um from the descriptor RAM drove its data inputs at
# 1.03 ns. Every net is therefore judged once more on placement estimates.
proc repair_new_nets {} {
  estimate_parasitics -placement
  repair_routed_design
  detailed_placement
}

# every wire destroyed and routed again from a fresh global route
proc reroute {stage} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  keep_sram_pins_low
  keep_partition_pins_low
  global_route -congestion_iterations 50 -verbose
  set drc_report [file join $::env(REPORTS) ${stage}_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
  check_antennas -report_file [file join $::env(REPORTS) ${stage}_antennas.rpt]
  global_connect
}

# extraction at sign-off's RC for each corner
proc extract_corners {stage} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -gndc_factor $factor -cc_factor $factor
    set spef [file join $::env(RESULTS) ${stage}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}
