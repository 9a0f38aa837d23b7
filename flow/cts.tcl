source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 3_scan.odb]
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] clock.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Liberty's fanout limit of 8 holds on the tree too, so leaves gather at most 8 sinks. A
# partition's clock pins carry its own insertion in the timing model, and the tree delivers
# the clock to them early by that much.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Port budgets count from the built tree, so the constraints are read again. The scan enable
# stays free here so that the chains' shift paths get hold repair as well.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SIGNAL_SLEW_LIMIT)]} {
  set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Liberty's fanout limit of 8 holds on the clock too, which the tree builder can exceed at a
# branch. Such a net's loads go to buffers of 8 that each serve one neighbourhood.
proc clock_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set net
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $loads
}

# a partition's clock pin is reached early by the partition's own insertion, and keeps its branch
proc drives_partition {net} {
  if {![info exists ::env(PARTITION_MASTER)]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
      return 1
    }
  }
  return 0
}

# A gated net that the tree builder left unbuilt can hold a hundred sinks, and its first split
# then gives more than 8 buffers. Those are grouped again by count alone, a level at a time.
proc split_fanout {prefix cell} {
  for {set level 0} {$level < 3} {incr level} {
    set split 0
    foreach net [clock_nets] {
      set loads [net_loads $net]
      if {[llength $loads] > 8} {
        set diameter [expr {$level == 0 ? $::env(CTS_CLUSTER_DIAMETER) : 1.0e6}]
        foreach group [location_groups $loads $diameter] {
          buffer_group $group $prefix $cell
        }
        incr split
      }
    }
    puts "$prefix level $level: $split clock nets split"
    if {!$split} {
      break
    }
  }
}

split_fanout clock_fanout $::env(CTS_SKEW_BUFFER)

# Leaf nets of a gated branch can reach sinks hundreds of microns apart, which routed wires make
# three times slower than the placement estimate. Those that span more than twice the cluster
# diameter are split by location as well.
foreach net [clock_nets] {
  set loads [net_loads $net]
  if {[drives_partition $net] || [llength $loads] < 2 || [llength [lsearch -all -glob [lmap pin $loads {get_property [get_cells -of_objects $pin] ref_name}] *buf*]]} {
    continue
  }
  set xs [lmap pin $loads {lindex [pin_location $pin] 0}]
  set ys [lmap pin $loads {lindex [pin_location $pin] 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$span > 2 * $::env(CTS_CLUSTER_DIAMETER)} {
    foreach group [location_groups $loads] {
      buffer_group $group clock_span
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Sign-off holds clock pins to 150 ps of slew at the typical corner, about 230 ps at the slow one,
# which the placement estimate reads as about a third. A net whose sinks see more than
# CLOCK_SLEW_LIMIT is split by location, a round at a time.
for {set round 0} {$round < 3} {incr round} {
  set slow_nets {}
  foreach pin [get_pins -hierarchical */*CLK] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
      dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    }
  }
  puts "slew round $round: [dict size $slow_nets] clock nets over $::env(CLOCK_SLEW_LIMIT) ns"
  if {![dict size $slow_nets]} {
    break
  }
  foreach net [dict keys $slow_nets] {
    if {[drives_partition $net]} {
      continue
    }
    set loads [net_loads $net]
    set groups [location_groups $loads]
    if {[llength $groups] == 1 && [llength $loads] > 2} {
      set half [expr {[llength $loads] / 2}]
      set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
    }
    foreach group $groups {
      buffer_group $group clock_slew
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

clock_wire_rc balance
unset_timing_derate
arrival_summary 4_cts_balance.txt "tree builder and splits, nominal" w

# A gated branch whose registers end above the clock's 98th percentile is rebuilt: the buffers
# below its gate are removed and the gate is cloned among its registers, each copy driving at
# most CLOCK_CLONE_SINKS of them and CLOCK_CLONE_LOAD with their wire. The gate comes in one size,
# which reaches 150 ps of slew at typical with 35 fF. The copies are driven from the gate's old
# tap by buffers of their own, and the rounds below raise them into the window like any other
# branch.
proc clock_gate_above {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      return $driver
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
}

proc branch_below {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      lappend buffers [get_cells [$inst getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          branch_below [$output getNet] buffers sinks
        }
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# sinks split by halves along the longer side until each part's pins and wire, taken as its
# half perimeter, stay under CLOCK_CLONE_LOAD
proc pin_load {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  return [get_property [lindex [get_lib_pins */$ref/[get_property $pin lib_pin_name]] 0] capacitance]
}

proc load_groups {pins} {
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set load [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_load $pin}]] + ($width + $height) * [lindex $::env(CLOCK_WIRE_RC) 1] * 1.12}]
  if {[llength $pins] == 1 || ([llength $pins] <= $::env(CLOCK_CLONE_SINKS) && $load <= $::env(CLOCK_CLONE_LOAD))} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_location $pin] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [load_groups [lrange $ordered 0 [expr {$half - 1}]]] [load_groups [lrange $ordered $half end]]]
}

set late_gates {}
dict for {clock pairs} [register_arrivals] {
  set times [lsort -real [lmap {pin time} $pairs {set time}]]
  set reference [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
  foreach {pin time} $pairs {
    if {$time > $reference + $::env(CLOCK_TAIL)} {
      set gate [clock_gate_above $pin]
      if {$gate ne ""} {
        dict set late_gates [$gate getName] $gate
      }
    }
  }
}
set block [ord::get_db_block]
set clones 0
dict for {name gate} $late_gates {
  set buffers {}
  set sinks {}
  branch_below [[$gate findITerm GCLK] getNet] buffers sinks
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set groups [load_groups $sinks]
  set gate_pins {}
  foreach group $groups {
    set xs [lmap pin $group {lindex [pin_location $pin] 0}]
    set ys [lmap pin $group {lindex [pin_location $pin] 1}]
    set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
    if {$group eq [lindex $groups 0]} {
      set copy $gate
    } else {
      incr clones
      set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_clone_$clones]
      foreach input {GATE SCE CLK} {
        [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
      }
      set net [odb::dbNet_create $block clock_gate_clone_net_$clones]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gate_pins [get_pins [$copy getName]/CLK]
  }
  foreach group [location_groups $gate_pins 1.0e6] {
    buffer_group $group clock_clone $::env(CLOCK_CLONE_DRIVER)
  }
  puts [format "%s: %d buffers removed, %d registers on %d copies" $name [llength $buffers] [llength $sinks] [llength $groups]]
}

# Several rebuilt gates can share one tap, whose net then carries every gate's copy drivers
# (17 on one leaf net of the top in the parser mend run). Those nets are split again.
split_fanout clock_clone_fanout $::env(CLOCK_CLONE_DRIVER)
detailed_placement
estimate_parasitics -placement

# The tree builder reaches every clock gate on its macro branch, ahead of the registers that
# launch the gate's enable by the gate's own delay and its branch below, and that lead comes off
# the enable path. Each gate is delayed ahead of its own clock pin, a few cells a round, as long
# as its latest register stays at or before the mean arrival of the clock's registers, so that
# the padding that the round below would put on the gate's leaves goes ahead of the gate instead
# and the mean, which sets the shift mode's port budgets, does not move.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

set gates [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set inst
}]
set gate_step $::env(CLOCK_GATE_STEP)
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  set references {}
  dict for {clock pairs} $arrivals {
    set times [lsort -real [lmap {pin time} $pairs {set time}]]
    dict set references $clock [mean $times]
  }
  set delayed 0
  foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    set clocks [get_property [get_pins [$gate getName]/CLK] clocks]
    if {![llength $sinks] || ![llength $clocks]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    set lead [expr {[dict get $references [get_name [lindex $clocks 0]]] - $latest}]
    set cells [expr {min(4, int($lead / $gate_step))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      incr ::balanced
      set name clock_gate_delay_$::balanced
      insert_buffer -buffer_cell $::env(CLOCK_GATE_DELAY_CELL) -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name $name -net_name ${name}_net
      foreach driver [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          [$driver getInst] setLocation {*}[$gate getLocation]
        }
      }
    }
    if {$cells > 0} {
      incr delayed
    }
  }
  puts "gate round $round: $delayed clock gates delayed"
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 4} {incr round} {
  set inserted [pad_early clock_skew $::env(CTS_SKEW_WINDOW)]
  puts "skew round $round: $inserted leaf groups delayed"
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement


if {[info exists ::env(PARTITION_LATENCY)]} {
  align_partition_pins partition_clock_delay
  detailed_placement
  estimate_parasitics -placement
}

# balanced arrivals, nominal, before the platform's wires and the derates come back
arrival_summary 4_cts_balance.txt "balanced, nominal" a
clock_wire_rc platform
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SIGNAL_SLEW_LIMIT)]} {
  set_max_transition $::env(SIGNAL_SLEW_LIMIT) [current_design]
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# In shift mode one test clock drives every tree, and the registers on port paths of every tree
# must arrive close to their common mean. Delay cells ahead of each listed tree's root bring its
# registers' mean arrival within the given lag of the reference clock's mean, as long as its
# latest register stays under the given cap, which keeps the tree inside its own limit in func.
foreach {clock reference lag cap} $::env(CLOCK_ALIGN) {
  for {set cells 0} {$cells < 12} {incr cells} {
    set arrivals [register_arrivals]
    set times [lmap {pin time} [dict get $arrivals $clock] {set time}]
    set behind [expr {[mean [lmap {pin time} [dict get $arrivals $reference] {set time}]] - [mean $times]}]
    puts [format "%s: %.3f ns behind %s, latest %.3f ns" $clock $behind $reference [tcl::mathfunc::max {*}$times]]
    if {$behind <= $lag || [tcl::mathfunc::max {*}$times] + $::env(CLOCK_ALIGN_STEP) > $cap} {
      break
    }
    set root [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
    insert_buffer -buffer_cell $::env(CLOCK_ALIGN_CELL) -net $root \
      -buffer_name ${clock}_align_$cells -net_name ${clock}_align_net_$cells
    estimate_parasitics -placement
  }
}

# tree report before repair
report_clock_latency -scenes slow -include_internal_latency -digits 3 > [file join $::env(REPORTS) 4_cts_clocks.txt]
report_clock_latency -scenes fast -include_internal_latency -digits 3 >> [file join $::env(REPORTS) 4_cts_clocks.txt]
report_clock_skew -setup -scenes slow -digits 3 >> [file join $::env(REPORTS) 4_cts_clocks.txt]

# setup first, then hold with its margin, which pads the SRAM inputs. Sign-off reads 12% more
# wire capacitance at the slow corner than the flow's estimate, hence the margins.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db [file join $::env(RESULTS) 4_cts.odb]

set_case_analysis 0 [get_ports scan_en]
set stage 4_cts
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
