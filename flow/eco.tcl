source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 5_2_route.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

if {!$::env(ECO_REPAIR)} {
  write_db [file join $::env(RESULTS) 5_3_eco.odb]
  exit
}

# The routed wires are extracted once for each corner at the RC that sign-off gives it, since
# the estimates before routing miss long detours and the SRAM pins' slew.
set block [ord::get_db_block]
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -gndc_factor $factor -cc_factor $factor
  set spef [file join $::env(RESULTS) 5_3_eco_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -max_count 20

# repair on the extracted wires
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement

# Routed again from a fresh global route. An incremental route kept 133,000 violations after
# three passes on the partition, where the wires it had to keep included off-grid jogs into SRAM
# pins and ports that the router can't read back.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc [file join $::env(REPORTS) 5_3_eco_drc.rpt] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc [file join $::env(REPORTS) 5_3_eco_drc.rpt] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file [file join $::env(REPORTS) 5_3_eco_antennas.rpt]
global_connect
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db [file join $::env(RESULTS) 5_3_eco.odb]
