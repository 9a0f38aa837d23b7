source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 3_place.odb]
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port and edge of a flop, back through buffers, inverters and clock gates
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* { set iterm [[$driver getInst] findITerm CLK] }
      sg13g2_buf_* { set iterm [[$driver getInst] findITerm A] }
      sg13g2_inv_* {
        set iterm [[$driver getInst] findITerm A]
        set inverted [expr {!$inverted}]
      }
      default { error "clock of [$inst getName] passes through [[$driver getInst] getName] ($master)" }
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source $inst] clock inverted
  if {$inverted} {
    error "[$inst getName] takes the falling edge of $clock, which no chain is planned for"
  }
  dict lappend flops $clock $inst
}
dict for {clock members} $flops {
  puts "$clock: [llength $members] scan flops"
}

# chains of each clock, from their SCAN_CHAINS entries
set chains_of {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains_of $clock $index
}
dict for {clock members} $flops {
  if {![dict exists $chains_of $clock]} {
    error "no chain is planned for the [llength $members] flops on $clock"
  }
}

# Flops of one clock are cut into as many slices of equal count as it has chains, across the
# longer side of their spread. Each slice is walked in strips along that side, turning at each
# end. A strip of sqrt(3 A / n) for n flops on an area A keeps the chain's wire shortest.
proc order_slice {members along} {
  set across [expr {1 - $along}]
  set low 1e30
  set high -1e30
  set low_across 1e30
  set high_across -1e30
  foreach inst $members {
    set point [center $inst]
    set low [expr {min($low, [lindex $point $along])}]
    set high [expr {max($high, [lindex $point $along])}]
    set low_across [expr {min($low_across, [lindex $point $across])}]
    set high_across [expr {max($high_across, [lindex $point $across])}]
  }
  set area [expr {max(1.0, ($high - $low) * ($high_across - $low_across))}]
  set strip [expr {max(5.0, sqrt(3.0 * $area / [llength $members]))}]
  set keyed {}
  foreach inst $members {
    set point [center $inst]
    set row [expr {int(([lindex $point $across] - $low_across) / $strip)}]
    set position [lindex $point $along]
    if {$row % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list $row $position $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set chains {}
dict for {clock members} $flops {
  set indices [lsort -integer [dict get $chains_of $clock]]
  set xs [lmap inst $members {lindex [center $inst] 0}]
  set ys [lmap inst $members {lindex [center $inst] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$width >= $height ? 0 : 1}]
  set slices [expr {$along ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap inst $members {list [lindex [center $inst] $slices] $inst}]]
  set count [llength $indices]
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set slice [lmap item [lrange $sorted $first $last] {lindex $item 1}]
    dict set chains [lindex $indices $i] [order_slice $slice $along]
  }
}

# A synchronizer's first stage may go metastable, so no chain ends on one: its output would
# reach the scan port. The last such flop trades places with the one before it.
dict for {index members} $chains {
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match *stage1* [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $members] - 1} {
    set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] [list [lindex $members $end]]]
    dict set chains $index $members
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# every scan flop takes the scan enable after its port buffer
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable [[$port_buffer findITerm X] getNet]
foreach members [dict values $chains] {
  foreach inst $members {
    connect $inst SCE $enable
  }
}

# stitching: port, flops in order, then the output port's buffer in place of its tie cell
set report [open [file join $::env(REPORTS) 3_scan_chains.txt] w]
dict for {index members} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0.0
  set previous [center [lindex $members 0]]
  foreach inst $members {
    connect $inst SCD $net
    set net [[$inst findITerm Q] getNet]
    set point [center $inst]
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer [[lindex [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set tie_net [[$buffer findITerm A] getNet]
  connect $buffer A $net
  foreach iterm [$tie_net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$tie_net getITerms]]} {
    odb::dbNet_destroy $tie_net
  }
  set clock [lindex [clock_source [lindex $members 0]] 0]
  puts $report [format "chain %2d  %-10s %5d flops  %.0f um  first %s  last %s" $index $clock [llength $members] \
    $wire [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# a buffer at each scan input, then the enable's fanout and the new loads repaired
foreach index [dict keys $chains] {
  insert_buffer -buffer_cell sg13g2_buf_1 -net "scan_in\[$index\]" -buffer_name scan_in_${index}_buffer
}
# the enable is held at 0 in func, so repair sees its fanout only with it free
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

write_db [file join $::env(RESULTS) 3_scan.odb]
write_verilog [file join $::env(RESULTS) 3_scan.v]

set stage 3_scan
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
