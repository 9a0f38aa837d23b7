source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog [file join $::env(RESULTS) 1_synth.v]
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# macros by query
proc macros {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc one_macro {master_pattern {name_pattern *}} {
  set found [macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "expected one macro $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# planned area of a list of masters, one for each instance: macros as they are, the cells with
# their scan flops and the growth from the tree and repair
proc planned_area {what masters} {
  set macro_area 0.0
  set cell_area 0.0
  set scan_area 0.0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no view of $name in $what"
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set scan_master [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
    if {[string match sg13g2_df* $name] && $scan_master ne "NULL"} {
      set scan_area [expr {$scan_area + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
    }
  }
  set planned [expr {$macro_area + ($cell_area + $scan_area) * (1.0 + $::env(GROWTH))}]
  puts [format "%s: macros %.0f um2, cells %.0f um2, scan flops add %.0f um2, planned %.0f um2" \
    $what $macro_area $cell_area $scan_area $planned]
  return $planned
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set own_masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# outline
if {$::env(OUTLINE) eq "partition"} {
  set core_area [expr {[planned_area $::env(DESIGN) $own_masters] / $utilization}]
  set margin $::env(CORE_MARGIN)

  # the top's strip holds the top's own synthesized cells and SRAMs at the same utilization
  foreach lef $::env(STRIP_MACRO_LEFS) {
    read_lef $lef
  }
  set handle [open $::env(STRIP_NETLIST)]
  set netlist [read $handle]
  close $handle
  set strip_masters {}
  foreach {- master} [regexp -all -line -inline {^  ([A-Za-z]\w*) \S+ +\($} $netlist] {
    if {$master ne $::env(DESIGN)} {
      lappend strip_masters $master
    }
  }
  unset netlist
  set strip_area [expr {[planned_area "top strip" $strip_masters] / $utilization}]

  # The die width W solves (W - 2 margin) (H - 2 margin) = core area, with H set by the top's
  # die: the partitions in a row with their channels, under its strip, DIE_ASPECT wide for one
  # tall. The strip's height follows from the width of the row, so a few rounds settle both.
  set count $::env(PARTITIONS)
  set aspect $::env(DIE_ASPECT)
  set channel $::env(PARTITION_CHANNEL)
  set across [expr {($count - 1) * $channel + 2 * $::env(TOP_MARGIN)}]
  set strip_height 0.0
  for {set round 0} {$round < 10} {incr round} {
    set above [expr {$channel + $strip_height + 2 * $::env(TOP_MARGIN)}]
    set a [expr {$count / $aspect}]
    set b [expr {$across / $aspect - $above - 2 * $margin - 2 * $margin * $a}]
    set c [expr {-$core_area - 2 * $margin * ($across / $aspect - $above) + 4 * $margin * $margin}]
    set core_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) - 2 * $margin}]
    set strip_height [expr {$strip_area / ($count * ($core_width + 2 * $margin) + ($count - 1) * $channel)}]
  }
  puts [format "strip: %.0f um2, %.1f um tall" $strip_area $strip_height]
  set core_height [expr {$core_area / $core_width}]
  set core_width [snap $core_width $site_width]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  puts [format "planned core: %.2f x %.2f um" $core_width $core_height]
  if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) core_width core_height
    puts [format "frozen core: %.2f x %.2f um" $core_width $core_height]
  }
} else {
  # the die holds the partitions in a row along its south edge and the strip above them
  set partition [lindex [macros $::env(PARTITION_MASTER)] 0]
  set partition_width [um [[$partition getMaster] getWidth]]
  set partition_height [um [[$partition getMaster] getHeight]]
  set count [llength [macros $::env(PARTITION_MASTER)]]
  set margin $::env(TOP_MARGIN)
  set core_width [expr {$count * $partition_width + ($count - 1) * $::env(PARTITION_CHANNEL)}]
  # the strip over the row holds the top's own cells and SRAMs, sized as the partition is
  set own_masters [lsearch -all -inline -exact -not $own_masters $::env(PARTITION_MASTER)]
  set strip_area [expr {[planned_area "top strip" $own_masters] / $utilization}]
  set strip_height [expr {$strip_area / $core_width}]
  puts [format "strip: %.0f um2, %.1f um tall" $strip_area $strip_height]
  set core_height [expr {$partition_height + $::env(PARTITION_CHANNEL) + $strip_height}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros on the row and site grid
proc place {inst x y orientation} {
  set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width]}]
  set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::row_height]}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc width {inst} { return [um [[$inst getMaster] getWidth]] }
proc height {inst} { return [um [[$inst getMaster] getHeight]] }
set halo $::env(MACRO_HALO)

if {$::env(OUTLINE) eq "partition"} {
  set buffer [one_macro RM_IHPSG13_2P_256x16*]
  set bank0 [one_macro RM_IHPSG13_1P_1024x64* *bank0*]
  set bank1 [one_macro RM_IHPSG13_1P_1024x64* *bank1*]
  set descriptors [one_macro RM_IHPSG13_1P_256x48*]

  # stack from south to north
  set lane_band $::env(LANE_BAND)
  set store_band $::env(STORE_BAND)
  set spare [expr {$core_height - $lane_band - [height $buffer] - [height $bank0] - $store_band - [height $bank1]}]
  if {$spare < 4 * $halo} {
    error [format "the macro stack leaves %.1f um for the parser and boundary bands" $spare]
  }
  set parser_band [expr {$spare / 2}]

  # elastic buffer over the lane pins, its pins facing the lane logic
  set y [expr {$core_y0 + $lane_band}]
  place $buffer [expr {$core_x0 + ($core_width - [width $buffer]) / 2}] $y R0

  # both banks face the store-control band, and the read bus passes bank 1 on the east side
  set y [expr {$y + [height $buffer] + $parser_band}]
  place $bank0 $core_x0 $y MX
  set y [expr {$y + [height $bank0]}]
  place $descriptors $core_x0 [expr {$y + ($store_band - [height $descriptors]) / 2}] R0
  set y [expr {$y + $store_band}]
  place $bank1 $core_x0 $y R0

  # Over the banks there is no vertical routing layer, and the global router does not leave a
  # net's own span to reach the side channel. Nothing is placed over bank 1's width in the
  # boundary band, so that every net from the store band to the north edge enters the channel.
  set box [$bank1 getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [expr {[$box xMax] + round($halo * $dbu)}] \
    [expr {round($core_y1 * $dbu)}]
} else {
  set partitions [macros $::env(PARTITION_MASTER)]
  set window0 [one_macro RM_IHPSG13_1P_1024x16* *win0*]
  set window1 [one_macro RM_IHPSG13_1P_1024x16* *win1*]

  # partitions in a row along the south edge
  set x $core_x0
  foreach partition $partitions {
    place $partition $x $core_y0 R0
    set x [expr {[um [[$partition getBBox] xMax]] + $::env(PARTITION_CHANNEL)}]
  }

  # window banks in the middle of the strip, turned so that their pins face the delivery logic between them
  set strip_y0 [expr {$core_y0 + $partition_height + $::env(PARTITION_CHANNEL)}]
  set y [expr {$strip_y0 + ($core_y1 - $strip_y0 - [width $window0]) / 2}]
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set gap [expr {$::env(WINDOW_GAP) / 2.0}]
  place $window0 [expr {$middle - $gap - [height $window0]}] $y R90
  place $window1 [expr {$middle + $gap}] $y R270
}

# keep-out around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# The partitions fill the rows down to the core's south edge, so the buffers of the lane ports
# get a row of their own under each partition, in the margin below the core. It is made after
# the halo cut, one row clear of the partition, and the core ring's south side lies below it.
if {$::env(OUTLINE) eq "top"} {
  set band_y [expr {round(($core_y0 - $::env(LANE_PORT_ROWS) * $row_height) * $dbu)}]
  foreach partition $partitions {
    set box [$partition getBBox]
    set name [$partition getName]
    odb::dbRow_create $block ${name}_ports $site [$box xMin] $band_y R0 HORIZONTAL \
      [expr {([$box xMax] - [$box xMin]) / [$site getWidth]}] [$site getWidth]
    set region [odb::dbRegion_create $block ${name}_ports]
    odb::dbBox_create $region [$box xMin] $band_y [$box xMax] [expr {$band_y + [$site getHeight]}]
    $region setRegionType INCLUSIVE
    puts [format "row %s_ports at %.2f um, %.2f to %.2f um" $name [um $band_y] [um [$box xMin]] [um [$box xMax]]]
  }
}

# pins by edge
proc span {insts} {
  set x0 1e30
  set x1 -1e30
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
  }
  return [list $x0 $x1]
}

proc edge_range {x0 x1} {
  return [format "%.2f-%.2f" $x0 $x1]
}

set pin_constraints {}
proc pins {ports edge} {
  set names [lmap port $ports {get_full_name $port}]
  lappend ::pin_constraints [list set_io_pin_constraint -pin_names $names -region $edge]
}

if {$::env(OUTLINE) eq "partition"} {
  # lane bus under the elastic buffer, every top-facing pin at the east end of the north edge above the side channel
  set north {}
  foreach port [get_ports *] {
    if {![string match lane_* [get_full_name $port]]} {
      lappend north $port
    }
  }
  set side_channel [expr {[lindex [span $bank1] 1] + $halo}]
  pins [get_ports lane_*] bottom:[edge_range {*}[span $buffer]]
  pins $north top:[edge_range $side_channel $die_width]
} else {
  # each lane bus under its partition's own lane pins
  foreach partition $partitions {
    set lane_iterms {}
    foreach iterm [$partition getITerms] {
      if {[string match lane_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend lane_iterms $iterm
      }
    }
    set lane [regsub {_clk$} [[[$partition findITerm lane_clk] getNet] getName] ""]
    pins [get_ports ${lane}_*] bottom:[edge_range {*}[span $lane_iterms]]
  }

  # north edge from west to east: bus and fabric, stream 0, core clock and reset at the centre, stream 1, scan
  proc north {from to} {
    return top:[edge_range [expr {$::core_x0 + $from * $::core_width}] [expr {$::core_x0 + $to * $::core_width}]]
  }
  pins [get_ports {ahb_* fabric_*}] [north 0.02 0.15]
  pins [get_ports frame0_*] [north 0.15 0.45]
  pins [get_ports core_*] [north 0.48 0.52]
  pins [get_ports frame1_*] [north 0.55 0.85]
  pins [get_ports scan_*] [north 0.85 0.98]
}

# kept for the second pin placement, after global placement
set handle [open [file join $::env(RESULTS) 2_floorplan_pins.tcl] w]
foreach command $pin_constraints {
  eval $command
  puts $handle $command
}
close $handle
place_pins -hor_layers [lindex $::env(PIN_LAYERS) 0] -ver_layers [lindex $::env(PIN_LAYERS) 1]

if {$::env(OUTLINE) eq "partition"} {
  # buffer control, with both Gray pointers, their synchronizers and the port B register, at the buffer's pin edge
  lassign $::env(BUFFER_REGION) region_width region_height
  set x0 [expr {[um [[$buffer getBBox] xMin]] + ([width $buffer] - $region_width) / 2}]
  set y1 [expr {[um [[$buffer getBBox] yMin]] - $halo}]
  set region [odb::dbRegion_create $block buffer_edge]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y1 - $region_height) * $dbu)}] \
    [expr {round(($x0 + $region_width) * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  foreach cell [get_cells $::env(BUFFER_REGION_CELLS)] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      $region addInst $inst
    }
  }
  puts "region buffer_edge: [llength [$region getRegionInsts]] cells"
}

# scan flops before the grid, since scan_replace fails once it is built
set_dft_config -clock_mixing no_mix
scan_replace

write_db [file join $::env(RESULTS) 2_floorplan.odb]

set stage 2_floorplan
source [file join [file dirname [info script]] report.tcl]
