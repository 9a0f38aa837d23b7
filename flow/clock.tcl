# Sinks that share a leaf net can lie far apart on a gated branch. A proc splits a group of
# clock pins by halves along its longer side until each part spans at most
# CTS_CLUSTER_DIAMETER and holds at most 8 pins, and buffers each part from its centre.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc location_groups {pins {diameter {}} {size 8}} {
  if {$diameter eq ""} {
    set diameter $::env(CTS_CLUSTER_DIAMETER)
  }
  set span [expr {$diameter * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width <= $span && $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [pin_location $pin] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [location_groups [lrange $ordered 0 [expr {$half - 1}]] $diameter $size] \
    [location_groups [lrange $ordered $half end] $diameter $size]]
}

if {![info exists ::balanced]} {
  set ::balanced 0
}
proc buffer_group {pins prefix {cell {}}} {
  if {$cell eq ""} {
    set cell $::env(CTS_SKEW_BUFFER)
  }
  incr ::balanced
  set name ${prefix}_$::balanced
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -buffer_name $name -net_name ${prefix}_net_$::balanced
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
  # the new buffer drives the group, whatever name the tool gave it
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $y
    }
  }
}


# registers' clock arrivals at the slow corner, by clock
proc register_arrivals {} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]] && [llength $clocks]} {
      dict lappend found [get_name [lindex $clocks 0]] $pin [get_property $pin arrival_max_rise]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}


# The platform gives estimated clock wires about three times the resistance of the routed clock
# nets. A partition's extracted arrivals then lay 0.22 ns ahead of the estimate and scattered
# from it by 0.05 ns, against 0.03 ns with CLOCK_WIRE_RC, so the steps that balance arrivals
# use that figure and nominal delays. Slew and timing repair keep the platform's wires.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
regexp -line {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} [read $handle] - resistance capacitance
close $handle
set ::platform_clock_rc [list $resistance $capacitance]

proc clock_wire_rc {kind} {
  lassign [expr {$kind eq "balance" ? $::env(CLOCK_WIRE_RC) : $::platform_clock_rc}] resistance capacitance
  foreach {corner factor} {slow 1.12 fast 0.88} {
    if {$corner in $::env(CORNERS)} {
      set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
  estimate_parasitics -placement
}


# earliest, 98th-percentile and latest arrival of each clock's flops, SRAMs and partition pins
proc arrival_summary {file title mode} {
  set rows {}
  foreach pin [concat [get_pins -hierarchical */*CLK] [get_pins -quiet -hierarchical */*_clk]] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
      continue
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match sg13g2_sdf* $ref] ? "flops" : [string match RM_* $ref] ? "SRAMs" : ""}]
    if {[info exists ::env(PARTITION_MASTER)] && $ref eq $::env(PARTITION_MASTER)} {
      set kind partition
    }
    if {$kind ne ""} {
      dict lappend rows "[get_name [lindex [get_property $pin clocks] 0]] $kind" [get_property $pin arrival_max_rise]
    }
  }
  set handle [open [file join $::env(REPORTS) $file] $mode]
  puts $handle "$title"
  puts $handle [format "%-12s %-9s %6s %8s %8s %8s %8s" clock sinks count earliest p98 latest spread]
  foreach key [lsort [dict keys $rows]] {
    set times [lsort -real [dict get $rows $key]]
    set p98 [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
    puts $handle [format "%-12s %-9s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $times] [lindex $times 0] $p98 \
      [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  puts $handle ""
  close $handle
}

# SRAM clock pins of a clock, which the tree builder reaches on its own macro branch
proc macro_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */*CLK] {
    if {[get_property $pin direction] ne "input" || ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[lsearch [lmap item [get_property $pin clocks] {get_name $item}] $clock] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# The tree builder balances gated branches against free ones only coarsely. Registers that the
# tree reaches early get a buffer ahead of them on their leaf net, a round at a time, until each
# clock's registers arrive within the window of its 98th percentile at the slow corner. A
# few late registers would otherwise delay all the rest. Clock gates on the same net stay where
# they are, and SRAM clock pins are padded alike only with CTS_SKEW_MACROS.
proc pad_early {prefix window} {
  set inserted 0
  dict for {clock pairs} [register_arrivals] {
    set times [lsort -real [lmap {pin time} $pairs {set time}]]
    set reference [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
    set early {}
    foreach {pin time} $pairs {
      if {$time < $reference - $window} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net pins} $early {
      foreach group [location_groups $pins] {
        buffer_group $group $prefix
        incr inserted
      }
    }
    if {[info exists ::env(CTS_SKEW_MACROS)] && $::env(CTS_SKEW_MACROS)} {
      foreach pin [macro_clock_pins $clock] {
        if {[get_property $pin arrival_max_rise] < $reference - $window} {
          buffer_group [list $pin] $prefix
          incr inserted
        }
      }
    }
  }
  return $inserted
}

# Each partition's clock pin is a sink with its own target. The partition's registers lie
# between its earliest and latest latency from the pin, as measured on the extracted partition,
# so its latest register ends at the pin's arrival plus the latest latency, less
# PARTITION_LATENCY_OFFSET for the edge that the top's tree gives the pin. Each pin is delayed
# by buffers beside it until that end meets the latest of the top's own flops, and a buffer
# that would carry it more than PARTITION_CLOCK_STEP past is taken out again, since a late
# partition sets the flat tree's late edge.
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
      continue
    }
    foreach port [array names ::partition_latency] {
      set pin [get_pins [$inst getName]/$port]
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        dict lappend pins [get_name [lindex $clocks 0]] $pin
      }
    }
  }
  return $pins
}

proc align_partition_pins {prefix} {
  uplevel #0 [list source $::env(PARTITION_LATENCY)]
  set inserted 0
  set arrivals [register_arrivals]
  dict for {clock pins} [partition_clock_pins] {
    if {![dict exists $arrivals $clock]} {
      continue
    }
    set edge [tcl::mathfunc::max {*}[lmap {sink time} [dict get $arrivals $clock] {set time}]]
    foreach pin $pins {
      set latest [expr {[lindex $::partition_latency([get_property $pin lib_pin_name]) 2] - $::env(PARTITION_LATENCY_OFFSET)}]
      set target [expr {$edge - $latest}]
      set location [lmap value [pin_location $pin] {expr {int($value)}}]
      set cells 0
      while {$cells < $::env(PARTITION_CLOCK_CELLS) && [get_property $pin arrival_max_rise] < $target} {
        incr ::balanced
        set name ${prefix}_$::balanced
        insert_buffer -buffer_cell $::env(CTS_SKEW_BUFFER) -load_pins $pin -buffer_name $name -net_name ${name}_net
        set buffer ""
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            $buffer setLocation {*}$location
          }
        }
        estimate_parasitics -placement
        if {[get_property $pin arrival_max_rise] > $target + $::env(PARTITION_CLOCK_STEP)} {
          remove_buffers [get_cells [$buffer getName]]
          estimate_parasitics -placement
          break
        }
        incr cells
        incr inserted
      }
      puts [format "%s: %.3f ns for a target of %.3f ns after %d delay buffers" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] $target $cells]
    }
  }
  return $inserted
}
