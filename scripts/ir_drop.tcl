# CHECK_LEVEL=brx_lane CHECK_DATABASE=build/brx_lane/6_final.odb CHECK_LIBS="typical views" CHECK_SDC=constraints/brx_lane.func.sdc IR_PARASITICS=build/brx_lane/6_final.spef openroad -exit scripts/ir_drop.tcl
set level $::env(CHECK_LEVEL)
set supply 1.2
set level_limit [expr {[info exists ::env(IR_LEVEL_LIMIT)] ? $::env(IR_LEVEL_LIMIT) : 1.5}]
set total_limit [expr {[info exists ::env(IR_TOTAL_LIMIT)] ? $::env(IR_TOTAL_LIMIT) : 3.0}]
set activity [expr {[info exists ::env(IR_INPUT_ACTIVITY)] ? $::env(IR_INPUT_ACTIVITY) : 0.1}]
set blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : {}}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : [file join build $level reports]}]
file mkdir $reports
set report_file [file join $reports ir_drop.txt]
file delete $report_file
set problems {}

foreach file [list $::env(CHECK_DATABASE) $::env(IR_PARASITICS) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# power at the typical corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(IR_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# Every net toggles on the same share of its clock's cycles. Activity propagated from the inputs
# gave the CRC-32 trees' cells about 30 transitions a cycle, since sta treats their reconverging
# inputs as independent, and 14 such cells drew 1.4 mW from one 75 um stretch of rail.
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
set level_power [lindex [sta::design_power [sta::cmd_scene]] 3]

# A partition inside the level draws the power that its own report states, spread by PDNSim over
# its supply pins.
set block_power 0.0
set block_drops {}
set block_instances {}
foreach {master database} $blocks {
  set block_report [file join [file dirname $database] reports ir_drop.txt]
  if {![file exists $block_report]} {
    lappend problems "$block_report is missing"
    continue
  }
  set handle [open $block_report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^power: ([0-9.eE+-]+) W} $text -> power]} {
    lappend problems "no power in $block_report"
    continue
  }
  foreach net {VDD VSS} {
    if {[regexp -line "^$net +(\[0-9.\]+) mV +(\[0-9.\]+)%" $text -> millivolts percent]} {
      dict set block_drops $net [list $master $millivolts $percent]
    } else {
      lappend problems "no $net drop in $block_report"
    }
  }
  foreach instance [get_cells -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $instance] -power $power
    set block_power [expr {$block_power + $power}]
    dict set block_instances [get_full_name $instance] $master
  }
}

# Each rail is fed at every node of its highest layer, which holds the level's supply pins, as
# the chip's grid above would feed it.
set drops {}
set source_layers {}
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set highest ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && ($highest eq "" || [$layer getRoutingLevel] > [$highest getRoutingLevel])} {
        set highest $layer
      }
    }
  }
  lappend source_layers "$net on [expr {$highest eq "" ? "-" : [$highest getName]}]"

  set_pdnsim_net_voltage -net $net -voltage $voltage
  check_power_grid -net $net
  set voltages [file join $reports ir_drop_$net.csv]
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages

  # the worst instance terminal: lowest on VDD, highest on VSS
  set handle [open $voltages]
  gets $handle
  set worst ""
  set worst_at ""
  set at_blocks 0.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y value
    if {![string is double -strict $value]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_at "$instance/$terminal ($x, $y)"
    }
    if {[dict exists $block_instances $instance]} {
      set at_blocks [expr {max($at_blocks, $drop)}]
    }
  }
  close $handle
  if {$worst eq ""} {
    lappend problems "no terminal voltage for $net"
    continue
  }
  dict set drops $net [list [expr {1000.0 * $worst}] [expr {100.0 * $worst / $supply}] $worst_at [expr {100.0 * $at_blocks / $supply}]]
}

# report
set failures [llength $problems]
set handle [open $report_file w]
puts $handle "Static IR drop of $level"
puts $handle [format "power: %.6f W, %.3f mW of the level's own cells and %.3f mW of its partitions" \
  [expr {$level_power + $block_power}] [expr {1000.0 * $level_power}] [expr {1000.0 * $block_power}]]
puts $handle "Cell power from sta at the typical corner ([format %.2f $supply] V), functional SDC, every input and net\
toggling on [format %.0f [expr {100.0 * $activity}]]% of its clock's cycles, parasitics from [file tail $::env(IR_PARASITICS)]."
puts $handle "Sources: every node of each rail's highest layer ([join $source_layers {, }]), which carries the level's\
supply pins, with no resistance outside them. Layer resistance from the technology LEF."
if {[llength $blocks]} {
  puts $handle "Each partition instance draws the power that its own report states, at its supply pins."
}
puts $handle [format "limits: %.2f%% of %.2f V in this level, %.2f%% for the partition and the top together" \
  $level_limit $supply $total_limit]
puts $handle ""
puts $handle [format "%-4s %9s %7s %7s  %-8s %s" net drop "" limit result "worst terminal"]
dict for {net row} $drops {
  lassign $row millivolts percent at
  set ok [expr {$percent <= $level_limit}]
  if {!$ok} {
    incr failures
  }
  puts $handle [format "%-4s %6.2f mV %6.3f%% %6.2f%%  %-8s %s" $net $millivolts $percent $level_limit \
    [expr {$ok ? "pass" : "FAIL"}] $at]
}
# The sum takes the top's worst drop anywhere, not only at the partitions' pins, so it bounds any
# cell of either level.
if {[dict size $block_drops]} {
  puts $handle ""
  puts $handle [format "%-4s %-10s %10s %10s %10s %7s  %-8s %s" net partition "its drop" "top drop" sum limit result \
    "top drop at the partitions' pins"]
  dict for {net row} $block_drops {
    lassign $row master millivolts percent
    if {![dict exists $drops $net]} {
      continue
    }
    lassign [dict get $drops $net] top_millivolts top top_at at_blocks
    set sum [expr {$percent + $top}]
    set ok [expr {$sum <= $total_limit}]
    if {!$ok} {
      incr failures
    }
    puts $handle [format "%-4s %-10s %9.3f%% %9.3f%% %9.3f%% %6.2f%%  %-8s %.3f%%" $net $master $percent $top $sum $total_limit \
      [expr {$ok ? "pass" : "FAIL"}] $at_blocks]
  }
}
foreach net {VDD VSS} {
  if {![dict exists $drops $net]} {
    lappend problems "$net not analyzed"
    incr failures
  }
}
foreach problem $problems {
  puts $handle "FAIL: $problem"
}
puts $handle ""
if {$failures} {
  puts $handle "FAIL: $failures of the checks above"
} else {
  puts $handle "PASS: [join [dict keys $drops] { and }] within [format %.2f $level_limit]%[expr {[dict size $block_drops] ? " and, with the partition, [format %.2f $total_limit]%" : ""}]"
}
close $handle

set handle [open $report_file]
puts -nonewline [read $handle]
close $handle
if {$failures} {
  exit 1
}
