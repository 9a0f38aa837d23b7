source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] diodes.tcl]
read_db [file join $::env(RESULTS) 5_4_eco.odb]
set database [file join $::env(RESULTS) 5_5_hold.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Hold is repaired before the last full route of each level, which moves wires. Hold is therefore
# judged again on the extraction of the routed database, and a miss gets delay buffers whose nets
# alone are routed, so that no other wire moves.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS) 5_4_eco_$corner.spef]
}
set slack [worst_slack -min]
puts [format "hold on the extracted wires: %.4f ns" $slack]
if {$slack >= 0} {
  write_db $database
  exit
}

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
keep_partition_pins_low
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1
place_pin_diodes eco_hold

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold repair: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $::env(REPORTS) 5_5_hold_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file [file join $::env(REPORTS) 5_5_hold_antennas.rpt]
global_connect
write_db $database
