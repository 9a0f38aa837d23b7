source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 2_pdn.odb]
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SIGNAL_SLEW_LIMIT)]} {
  set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]
}
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# one tie cell for each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}

# global placement, then pins again beside their logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
source [file join $::env(RESULTS) 2_floorplan_pins.tcl]
place_pins -hor_layers [lindex $::env(PIN_LAYERS) 0] -ver_layers [lindex $::env(PIN_LAYERS) 1]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# a buffer at every switching port, by hand for the inputs under case analysis, which buffer_ports skips
estimate_parasitics -placement
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_buffer
}

# each lane port's buffer in the row under the partition that it drives, above its pin
proc partition_driven {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
        return [$load getInst]
      }
    }
  }
  return NULL
}

if {[info exists ::env(LANE_PORT_ROWS)]} {
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match lane* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[[$buffer getMaster] isBlock]} {
        continue
      }
      set partition [partition_driven $buffer]
      if {$partition eq "NULL"} {
        continue
      }
      set region [$block findRegion [$partition getName]_ports]
      set box [lindex [$region getBoundaries] 0]
      set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$buffer getMaster] getWidth])}]
      $buffer setLocation $x [$box yMin]
      $buffer setPlacementStatus PLACED
      $region addInst $buffer
      incr moved
    }
  }
  puts "$moved lane port buffers placed under their partitions"
}

# Case analysis holds scan_mode and scan_en constant in both modes, so repair would never judge
# their nets. Each gets a branch to every partition pin, with its buffer beside the pin, and
# the repair below runs with the case analysis taken off.
if {[info exists ::env(PARTITION_MASTER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    foreach port {scan_en scan_mode} {
      set iterm [$inst findITerm $port]
      set name [$inst getName]_${port}
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/$port] \
        -buffer_name ${name}_branch -net_name ${name}_branch_net
      lassign [$iterm getAvgXY] - x y
      # the new buffer drives the pin, whatever name the tool gave it
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          [$driver getInst] setLocation [expr {int($x)}] [expr {int($y)}]
        }
      }
    }
  }
}

# electrical repair
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# legal placement, then setup repair at the slow corner and legal again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added here
global_connect

write_db [file join $::env(RESULTS) 3_place.odb]
write_verilog [file join $::env(RESULTS) 3_place.v]

set stage 3_place
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
