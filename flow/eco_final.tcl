source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 5_3_eco.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

if {!$::env(ECO_REPAIR)} {
  write_db [file join $::env(RESULTS) 5_4_eco.odb]
  exit
}

# The ECO's reroute moves wires, so slew and capacitance are judged again on the wires it gave,
# in a session of their own: once a session has routed, the resizer refuses the extracted
# parasitics (EST-0104). If the repair changes any cell, the level is routed once more in the
# same way, and the wires of that last route are reported.
proc read_extraction {} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -gndc_factor $factor -cc_factor $factor
    set spef [file join $::env(RESULTS) 5_4_eco_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

read_extraction
report_check_types -max_slew -max_capacitance -violators -max_count 20
set before [cell_states]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
set changed 0
dict for {name state} [cell_states] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
  }
}
puts "$changed cells added, resized or moved by the repair on the routed wires"

if {$changed} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -verbose
  detailed_route -output_drc [file join $::env(REPORTS) 5_4_eco_drc.rpt] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc [file join $::env(REPORTS) 5_4_eco_drc.rpt] \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
  check_antennas -report_file [file join $::env(REPORTS) 5_4_eco_antennas.rpt]
  global_connect
  read_extraction
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

write_db [file join $::env(RESULTS) 5_4_eco.odb]
