# Diodes beside the pins of hardened blocks. The abstracts of a partition and of an SRAM give no
# antenna figures for the metal and gates inside them, so check_antennas can't see a net that
# breaks the rule once they are counted (an SRAM's own wire is up to 41% of the limit). Each
# input of a partition or SRAM gets a diode beside it, and so does each gate that a partition
# drives. A tied input is left out, since it has a tie cell of its own within 5 um, whose drain
# protects it.

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set partition [expr {[info exists ::env(PARTITION_MASTER)] && [$master getName] eq $::env(PARTITION_MASTER)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [is_tied $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {$partition && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![is_diode $load_inst] && ![[$load_inst getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

# A target keeps the diode that it has on its own net within reach: the halo and a few rows for
# a macro pin, a few rows for a gate. A repair that buffers the net can leave the diode on the
# other side of the buffer, so the pass is repeated after each repair.
proc place_pin_diodes {label} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macro_reach [expr {($::env(MACRO_HALO) + 40) * $dbu}]
  set cell_reach [expr {20 * $dbu}]
  set targets [diode_targets $block]
  set added 0
  foreach target $targets {
    set net [$target getNet]
    lassign [$target getAvgXY] - x y
    set reach [expr {[[[$target getInst] getMaster] isBlock] ? $macro_reach : $cell_reach}]
    set covered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_diode $inst]} {
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set name "pin_diode_${label}_[incr added]"
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
  puts "pin diodes, $label: [llength $targets] block pins and gates, $added diodes added"
  return $added
}

# A diode protects an SRAM's own long wires on Metal2 and Metal3 only if it joins the pin on
# those layers. In the halo along the pin edge of each SRAM named in SRAM_PIN_STRIPS, the global
# router therefore gets no capacity on the upper layer of that edge's direction (Metal4 across a
# north or south edge, Metal5 across an east or west one), so that the wires there from the
# diodes and drivers to the pins stay on Metal2 and Metal3. The strip also takes the SRAM's
# outputs onto Metal2, which is why it is not given to every SRAM.
proc keep_sram_pins_low {} {
  if {![info exists ::env(SRAM_PIN_STRIPS)]} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  set strips 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set named 0
    foreach pattern $::env(SRAM_PIN_STRIPS) {
      if {[string match $pattern [$master getName]]} {
        set named 1
      }
    }
    if {![$master isBlock] || !$named} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set distance [dict create south 0 north 0 west 0 east 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      dict incr distance south [expr {round($y - $y0)}]
      dict incr distance north [expr {round($y1 - $y)}]
      dict incr distance west [expr {round($x - $x0)}]
      dict incr distance east [expr {round($x1 - $x)}]
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    switch $edge {
      south { set strip [list $x0 [expr {$y0 - $halo}] $x1 $y0]; set layer Metal4 }
      north { set strip [list $x0 $y1 $x1 [expr {$y1 + $halo}]]; set layer Metal4 }
      west { set strip [list [expr {$x0 - $halo}] $y0 $x0 $y1]; set layer Metal5 }
      east { set strip [list $x1 $y0 [expr {$x1 + $halo}] $y1]; set layer Metal5 }
    }
    set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
    puts [format "pin strip of %s: %s edge, no %s from %.2f %.2f to %.2f %.2f" [$inst getName] $edge $layer {*}$strip]
    incr strips
  }
  return $strips
}

# A diode protects a partition's input only if the top's wire joins it below the layer on which
# the partition's own metal would break the rule. A wire that rises above the pin's layer in the
# halo and comes down beside the diode leaves the metal on the pin's side without the diode
# while the pin's layer is drawn: two lane inputs on Metal4 reached 271 and 265 times their gate
# area so, with their wire on Metal5 in the halo. Along each edge of a partition that has signal
# pins, the global router therefore gets no capacity above the pins' layer over a strip
# PARTITION_PIN_STRIP um deep: the halo and the rows where the pins' diodes land (40 to 70 um
# from the north edges, 5 to 10 um below the south edges, in the antenna diodes run).
proc keep_partition_pins_low {} {
  if {![info exists ::env(PARTITION_PIN_STRIP)] || ![info exists ::env(PARTITION_MASTER)]} {
    return 0
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set depth $::env(PARTITION_PIN_STRIP)
  set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  set strips 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    # the lowest pin layer on each edge that has signal pins
    set edges [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set distance [dict create south [expr {$y - $y0}] north [expr {$y1 - $y}] \
        west [expr {$x - $x0}] east [expr {$x1 - $x}]]
      set edge [lindex [lsort -stride 2 -index 1 -real $distance] 0]
      set level 99
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $level} {
            set level [$layer getRoutingLevel]
          }
        }
      }
      if {![dict exists $edges $edge] || [dict get $edges $edge] > $level} {
        dict set edges $edge $level
      }
    }
    dict for {edge level} $edges {
      switch $edge {
        south { set strip [list $x0 [expr {max($cy0, $y0 - $depth)}] $x1 $y0] }
        north { set strip [list $x0 $y1 $x1 [expr {min($cy1, $y1 + $depth)}]] }
        west { set strip [list [expr {max($cx0, $x0 - $depth)}] $y0 $x0 $y1] }
        east { set strip [list $x1 $y0 [expr {min($cx1, $x1 + $depth)}] $y1] }
      }
      if {[lindex $strip 0] >= [lindex $strip 2] || [lindex $strip 1] >= [lindex $strip 3]} {
        continue
      }
      set layers {}
      for {set above [expr {$level + 1}]} {$above <= $top_level} {incr above} {
        set layer [$tech findRoutingLayer $above]
        set_global_routing_region_adjustment $strip -layer [$layer getName] -adjustment 1.0
        lappend layers [$layer getName]
      }
      puts [format "pin strip of %s: %s edge, no %s from %.2f %.2f to %.2f %.2f" [$inst getName] \
        $edge [join $layers ", "] {*}$strip]
      incr strips
    }
  }
  if {!$strips} {
    error "keep_partition_pins_low: PARTITION_PIN_STRIP is set, but no strip was made"
  }
  return $strips
}
