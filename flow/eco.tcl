source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
read_db [file join $::env(RESULTS) 5_2_route.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

if {!$::env(ECO_REPAIR)} {
  write_db [file join $::env(RESULTS) 5_3_eco.odb]

  # Setup repair by sizing alone, on the extracted wires. Extraction drops the router's
  # minimum-area patches from the database in memory, so the new sizes go to a file and the
  # next stage applies them to the database written above and routes only the nets they touch.
  if {[info exists ::env(ECO_SIZING)] && $::env(ECO_SIZING)} {
    set sizes [file join $::env(RESULTS) 5_3_eco_sizes.txt]
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    extract_corners 5_3_eco
    report_worst_slack -max -digits 3

    # swapMaster crashes on a cell with routed wires, so the wires are dropped from the
    # database in memory and the extracted parasitics read back
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach corner {slow fast} {
      read_spef -corner $corner [file join $::env(RESULTS) 5_3_eco_$corner.spef]
    }
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap -skip_vt_swap -skip_last_gasp
    report_worst_slack -max -digits 3
    set handle [open $sizes w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {[dict get $masters [$inst getName]] ne $master} {
        puts $handle "[$inst getName] $master"
        incr count
      }
    }
    close $handle
    puts "setup sizing: $count cells resized"
  }
  exit
}

# The routed wires are extracted at the RC that sign-off gives each corner, since the estimates
# before routing miss long detours and the SRAM pins' slew.
extract_corners 5_3_eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -max_count 20

# Clock trim on the extracted wires. Registers and SRAM pins that the extraction shows more than
# CLOCK_TRIM_WINDOW ahead of their clock's 98th percentile get delay buffers on their leaf net,
# as in the tree stage, and the repair and the reroute below follow. The tree stage's window is
# set on estimates, which scatter from the extraction by about 0.03 ns.
if {[info exists ::env(CLOCK_TRIM_WINDOW)]} {
  source [file join [file dirname [info script]] clock.tcl]
  unset_timing_derate
  arrival_summary 5_3_eco_clock.txt "routed, extracted, nominal" w
  puts "clock trim: [pad_early clock_trim_routed $::env(CLOCK_TRIM_WINDOW)] delay buffers"
  detailed_placement
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# repair on the extracted wires
repair_routed_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
repair_new_nets

# diodes for block pins and gates that the repair moved to new nets
if {[place_pin_diodes eco]} {
  global_connect
  detailed_placement
}

# An incremental route kept 133,000 violations after three passes on the partition, where the
# wires it had to keep included off-grid jogs into SRAM pins and ports that the router can't
# read back.
reroute 5_3_eco
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db [file join $::env(RESULTS) 5_3_eco.odb]
