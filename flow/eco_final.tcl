source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
read_db [file join $::env(RESULTS) 5_3_eco.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# the sizes from the setup repair on extracted wires, with the nets of every resized or moved
# cell routed again
if {[info exists ::env(ECO_SIZING)] && $::env(ECO_SIZING)} {
  set block [ord::get_db_block]
  set handle [open [file join $::env(RESULTS) 5_3_eco_sizes.txt]]
  set sizes [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $sizes]} {
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
    }
    keep_partition_pins_low
    global_route -start_incremental
    set resized {}
    foreach line $sizes {
      # split, not list parsing, keeps the backslashes of an escaped name such as
      # u_seq_window.capture_group\[3\]_reg, as the database holds it
      lassign [split $line " "] name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "5_3_eco_sizes.txt names $name, which the database does not hold"
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend resized $name
    }

    # only the resized cells move, so that no other wire has to
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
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
      if {$name in $resized || [dict get $places $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
    foreach net [dict values $touched] {
      odb::dbWire_destroy [$net getWire]
    }
    puts "setup sizing: [llength $resized] cells resized, [dict size $touched] nets routed again"
    global_route -end_incremental

    # Read back from the database, the routed wires show about 2,900 spacing violations to the
    # router, which its first three iterations barely reduce, its fourth takes to a few dozen and
    # its fifth to none, so the route of a few touched nets takes five full passes.
    set drc_report [file join $::env(REPORTS) 5_4_eco_drc.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
      detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    }
    check_antennas -report_file [file join $::env(REPORTS) 5_4_eco_antennas.rpt]
    global_connect
  }
}

# The database is written before each extraction, which drops the router's minimum-area
# patches: a database written after it kept 245 of 30,277 and failed sign-off's DRC on 15,345
# Metal2 shapes.
set database [file join $::env(RESULTS) 5_4_eco.odb]
write_db $database
if {!$::env(ECO_REPAIR)} {
  # In shift the fabric tree's port registers must arrive within 1.5 ns of the mean, which the tree
  # stage sets on the placement estimate. On the routed wires the core tree came out later, and the
  # earliest fabric register led the mean by 1.58 ns. The fabric tree's delay cells are then swapped,
  # one at a time, for a slower cell of the same footprint and pins, which needs no new wire, until
  # the lead is under SHIFT_ALIGN_LEAD. Extraction drops the router's patches, so the swaps are
  # made on a second copy of the database that was written above.
  if {[info exists ::env(SHIFT_ALIGN_SWAP)]} {
    lassign $::env(SHIFT_ALIGN_SWAP) clock reference slower
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -gndc_factor 1.12 -cc_factor 1.12
    set spef [file join $::env(RESULTS) 5_4_eco_slow.spef]
    write_spef $spef
    read_spef -corner slow $spef

    proc shift_lead {clock reference} {
      set times {}
      foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
          dict lappend times [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
        }
      }
      set reference_times [dict get $times $reference]
      set mean [expr {[tcl::mathop::+ {*}$reference_times] / double([llength $reference_times])}]
      return [expr {$mean - [tcl::mathfunc::min {*}[dict get $times $clock]]}]
    }

    set swapped {}
    foreach cell [lsort [lmap inst [get_cells ${clock}_align_*] {get_full_name $inst}]] {
      set lead [shift_lead $clock $reference]
      puts [format "%s leads the %s mean by %.3f ns" $clock $reference $lead]
      if {$lead <= $::env(SHIFT_ALIGN_LEAD)} {
        break
      }
      replace_cell [get_cells $cell] $slower
      lappend swapped $cell
    }
    puts [format "%s leads the %s mean by %.3f ns after %d swaps" $clock $reference [shift_lead $clock $reference] [llength $swapped]]

    if {[llength $swapped]} {
      set copy [odb::dbDatabase_create]
      odb::read_db $copy $database
      set master [$copy findMaster $slower]
      foreach cell $swapped {
        [[[$copy getChip] getBlock] findInst $cell] swapMaster $master
      }
      odb::write_db $copy $database
    }
  }

  # both corners, for the hold check of the next stage
  extract_corners 5_4_eco
  exit
}

# The ECO's reroute moves wires: a bank register's two-load output net went from 414 um to
# 1,480 um around a crowded corner. Slew and capacitance are therefore judged on the new wires,
# and any net still over is repaired and routed once more.
extract_corners 5_4_eco
report_check_types -max_slew -max_capacitance -violators -max_count 20
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance violations on the rerouted wires: $violations"
if {$violations > 0} {
  repair_routed_design
  repair_new_nets
  if {[place_pin_diodes eco_final]} {
    global_connect
    detailed_placement
  }
  reroute 5_4_eco
  write_db $database
  extract_corners 5_4_eco
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
