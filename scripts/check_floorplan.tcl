# FLOORPLAN_DB=build/brx_lane/3_place.odb FLOORPLAN_SETTINGS=flow/settings/brx_lane.mk openroad -exit scripts/check_floorplan.tcl
# FLOORPLAN_STAGE=final with a routed database holds it to the specification's utilization and outline
set database $::env(FLOORPLAN_DB)
set settings_file $::env(FLOORPLAN_SETTINGS)
set final [expr {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "final"}]

# flow settings, NAME = value
set settings {}
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$::settings_file has no $name"
  }
  return [dict get $::settings $name]
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set partition [expr {[setting OUTLINE] eq "partition"}]

set failures 0
proc check {ok message} {
  puts "[expr {$ok ? "pass" : "FAIL"}]  $message"
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# the specification's targets in the settings
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split [setting SIGNAL_LAYERS] -] lowest highest
check [expr {[lsearch $layer_order $highest] >= 0 && [lsearch $layer_order $highest] <= 4}] \
  "signal layers [setting SIGNAL_LAYERS] stay within Metal1 to Metal5"
check [expr {[lindex [setting PIN_LAYERS] 1] in {Metal2 Metal4} && [lindex [setting PIN_LAYERS] 0] in {Metal3 Metal5}}] \
  "pin layers [setting PIN_LAYERS] are signal layers"
if {$partition} {
  check [expr {[setting CORE_UTILIZATION] == 56}] "partition utilization target [setting CORE_UTILIZATION]% is 56%"
}
check [expr {[setting PARTITION_CHANNEL] <= 40}] "partition channel [setting PARTITION_CHANNEL] um is at most 40 um"

# utilization: the clock tree and repair add about 3.3 points of a partition's core after
# placement (df7d218: 54.6% placed, 57.9% routed), so a placed partition must lie between 51%
# and 54% to end at or just under 56%
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$partition && $final} {
  # the specification's figure, not the setting: cells and macros over the core, fill left out
  set limit [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : 56.0}]
  check [expr {$utilization <= $limit}] [format "routed utilization %.1f%% is at most %.0f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $limit $cell_area $macro_area $core_area]
} elseif {$partition} {
  set target [setting CORE_UTILIZATION]
  check [expr {$utilization >= $target - 5.0 && $utilization <= $target - 2.0}] \
    [format "placed utilization %.1f%% lies within %.0f%% to %.0f%%" $utilization [expr {$target - 5.0}] [expr {$target - 2.0}]]
} else {
  puts [format "note  top utilization %.1f%%, not a target" $utilization]
}

# scan
check [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops"

# keep-outs: no row and no cell within the halo of a macro, inside the core
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc keep_out {inst} {
  set box [$inst getBBox]
  return [list [expr {max([$box xMin] - $::halo, [$::core xMin])}] [expr {max([$box yMin] - $::halo, [$::core yMin])}] \
    [expr {min([$box xMax] + $::halo, [$::core xMax])}] [expr {min([$box yMax] + $::halo, [$::core yMax])}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set intruders 0
foreach macro $macros {
  set zone [keep_out $macro]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $zone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      incr intruders
      puts "      row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlaps $zone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      incr intruders
      puts "      cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
check [expr {[llength $macros] > 0 && $intruders == 0}] \
  "[llength $macros] macros keep [setting MACRO_HALO] um free of rows and cells"
if {$partition} {
  set region [$block findRegion buffer_edge]
  check [expr {$region ne "NULL" && [llength [$region getRegionInsts]] > 0}] \
    "the buffer's pointer logic is held in region buffer_edge"
}

# pin sides
proc side {box} {
  set d $::die
  if {[$box yMin] == [$d yMin]} { return south }
  if {[$box yMax] == [$d yMax]} { return north }
  if {[$box xMin] == [$d xMin]} { return west }
  if {[$box xMax] == [$d xMax]} { return east }
  return inside
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set expected [expr {[string match lane* $name] ? "south" : "north"}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[side $box] ne $expected || [lsearch $layer_order $layer] > 4} {
        incr misplaced
        puts "      pin $name is on the [side $box] edge on $layer, expected the $expected edge"
      }
    }
  }
}
check [expr {$signal_pins > 0 && $misplaced == 0}] \
  "$signal_pins signal pins: lane buses south, top-facing pins north, all on Metal1 to Metal5"

# supply pins on the level's own top layer
set supply_layer [expr {$partition ? "TopMetal1" : "TopMetal2"}]
set supply_ok 1
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set supply_ok 0
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        set supply_ok 0
      }
    }
  }
}
check $supply_ok "supply pins VDD and VSS are on $supply_layer"

# signal wiring, once there is any, within Metal5: the decoder's layer follows each path and via
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > 4} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above Metal5"

# macro orientation: each SRAM's pin edge faces the cells that its signal pins drive or read
proc pin_side {inst} {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set box [$inst getBBox]
  if {$y1 - $y0 < $x1 - $x0} {
    return [expr {$y0 - [$box yMin] < [$box yMax] - $y1 ? "south" : "north"}]
  }
  return [expr {$x0 - [$box xMin] < [$box xMax] - $x1 ? "west" : "east"}]
}
proc logic_side {inst side} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # clocks and other wide nets say nothing of where the macro's own logic sits
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      lassign [$cell getLocation] x y
      set sum [expr {$sum + ($side in {north south} ? $y - ([$box yMin] + [$box yMax]) / 2.0 : $x - ([$box xMin] + [$box xMax]) / 2.0)}]
      incr count
    }
  }
  if {!$count} {
    return 0
  }
  set mean [expr {$sum / $count}]
  return [expr {$side in {north east} ? $mean > 0 : $mean < 0}]
}
foreach macro $macros {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set side [pin_side $macro]
  check [logic_side $macro $side] "[$macro getName] ([$macro getOrient]) has its pins on the $side edge, facing its logic"
}

# partitions along the south edge with their channels
if {!$partition} {
  set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[string match RM_* [[$inst getMaster] getName]] ? [continue] : $inst}}]]
  set widest 0.0
  for {set i 1} {$i < [llength $blocks]} {incr i} {
    set gap [um [expr {[[[lindex $blocks $i] getBBox] xMin] - [[[lindex $blocks [expr {$i - 1}]] getBBox] xMax]}]]
    set widest [expr {max($widest, $gap)}]
  }
  check [expr {[llength $blocks] == [setting PARTITIONS] && $widest <= [setting PARTITION_CHANNEL]}] \
    [format "%d partitions in a row, channels at most %.2f um" [llength $blocks] $widest]
}

# the lane ports' buffers in a row of their own under each partition, below the partition's edge
# and inside the die, and no lane net through the strip
if {!$partition} {
  set band_ok [llength $blocks]
  foreach inst $blocks {
    set row NULL
    foreach candidate [$block getRows] {
      if {[$candidate getName] eq "[$inst getName]_ports"} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      set band_ok 0
      puts "      no row of port buffers under [$inst getName]"
      continue
    }
    set box [$row getBBox]
    if {[$box yMax] > [[$inst getBBox] yMin] || [$box yMin] < [$die yMin] || [$box xMin] < [[$inst getBBox] xMin] || [$box xMax] > [[$inst getBBox] xMax]} {
      set band_ok 0
      puts "      row [$row getName] is not under [$inst getName]"
    }
  }
  set buffered 0
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![string match lane* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      incr buffered
      lassign [$cell getLocation] x y
      set inside 0
      foreach inst $blocks {
        set box [$inst getBBox]
        if {$y < [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
        puts "      [$cell getName] on [$bterm getName] lies at [um $x] [um $y], not under a partition"
      }
    }
  }
  check [expr {$band_ok && $buffered > 0 && $outside == 0}] \
    "rows of port buffers under [llength $blocks] partitions, $buffered lane input cells, $outside outside them"
}

# the routed top's outline, about twice as wide as tall, with the partitions in one row along the
# south edge and nothing of the top's own below them
if {!$partition && $final} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  check [expr {abs($aspect - 2.0) <= 0.1}] [format "die %.2f x %.2f um, aspect %.3f lies within 1.9 to 2.1" $width $height $aspect]

  set bottoms [lsort -unique [lmap inst $blocks {[$inst getBBox] yMin}]]
  set south [expr {[llength $blocks] ? [um [expr {[lindex $bottoms end] - [$die yMin]}]] : -1}]
  set row_top [tcl::mathfunc::max 0 {*}[lmap inst $blocks {[$inst getBBox] yMax}]]
  set below 0
  foreach macro $macros {
    if {[string match RM_* [[$macro getMaster] getName]] && [[$macro getBBox] yMin] < $row_top} {
      incr below
    }
  }
  # The margin is rounded up to whole rows, so a channel's width bounds it: only the row of lane
  # port buffers fits in between.
  check [expr {[llength $blocks] > 0 && [llength $bottoms] == 1 && $south >= 0 && $south <= [setting PARTITION_CHANNEL] && $below == 0}] \
    [format "partitions share one row %.2f um from the south edge (at most %s um), %d of the top's SRAMs beside or below them" \
      $south [setting PARTITION_CHANNEL] $below]
}

if {$failures} {
  puts "FAIL: $failures floorplan checks"
  exit 1
}
puts "PASS: floorplan checks"
