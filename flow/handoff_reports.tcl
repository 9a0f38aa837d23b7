source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 6_final.odb]

set level $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set reports [file join $views reports]
file mkdir $reports

# parasitics and constraints as handed off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $views 6_final_$corner.spef]
}
set ::clock_tree_built 1
read_sdc [file join $views $level.$mode.sdc]

# a command's report as a string, which must hold at least one path or clock
proc section {title command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $result
  }
  if {[string trim $text] eq "" || [regexp {No paths found|No launch/capture paths found} $text]} {
    error "$::level $::mode $::corner: empty section, $title"
  }
  return "== $title\n\n[string trim $text "\n"]\n\n"
}

# groups such as "path delay" hold a space, so each name goes in a list of its own
proc slack_summary {group delay corner} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  set worst [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total [llength $failing]]
}

# one group for each clock, then the exceptions' and checks' own groups
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set groups $clocks
foreach group [sta::path_group_names] {
  if {$group ni $clocks && $group ne "unconstrained"} {
    lappend groups $group
  }
}
set partition [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : ""}]
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}

# the first timing update, with its messages in the log rather than in a report
report_worst_slack -max

foreach corner $::env(CORNERS) {
  set report_file [file join $reports timing_${mode}_$corner.txt]
  file delete $report_file
  set summary {}
  set body {}

  foreach group $groups {
    set clock_group [expr {$group in $clocks}]
    foreach {check delay} {setup max hold min} {
      set row [slack_summary $group $delay $corner]
      if {![llength $row]} {
        if {$clock_group} {
          error "$level $mode $corner: no $check path in group $group"
        }
        continue
      }
      lassign $row worst total count
      lappend summary [format "%-14s %-6s %9.3f %11.3f %8d" $group $check $worst $total $count]
      append body [section "$group, worst $check path" \
        {report_checks -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 1 {*}$path_options}]
    }
    if {!$clock_group} {
      continue
    }

    # ports of the group, each check's worst path
    foreach {side ports} {from inputs to outputs} {
      set objects [all_$ports]
      foreach {check delay} {setup max hold min} {
        append body [section "$group, worst $check path $side $ports" \
          {report_checks -path_group [list $group] -$side $objects -path_delay $delay -scenes $corner -group_path_count 1 {*}$path_options}]
      }
    }

    # Skew is reported by the command under report_clock_skew, which fails on its -clocks option
    # in this OpenSTA build. Both include a partition model's internal clock tree latency.
    append body [section "$group, clock insertion" \
      {report_clock_latency -clocks $group -scenes $corner -include_internal_latency -digits 3}]
    foreach check {setup hold} {
      set title "$group, clock skew for $check"
      if {[catch {append body [section $title {sta::report_clk_skew [get_clocks $group] [sta::find_scenes $corner] $check 1 3}]} message]} {
        # a clock whose registers all sit inside the partitions has no register pair at this level
        if {$partition eq "" || ![string match "*empty section*" $message]} {
          error $message
        }
        append body "== $title

no launch and capture register pair of $group at this level: its registers are insidethe partition models, whose clock tree latency the insertion above includes

"
      }
    }
  }

  # header and summary, then the sections
  set models BLOCK_[string toupper $corner]_LIBS
  set netlist [expr {$partition eq "" ? {} : ", each partition by its timing model [file tail $::env($models)]"}]
  set handle [open $report_file.partial w]
  puts $handle "Timing of $level, mode $mode, $corner corner"
  puts $handle "Database [file normalize [file join $::env(RESULTS) 6_final.odb]]$netlist"
  puts $handle "Parasitics 6_final_$corner.spef and constraints $level.$mode.sdc, both as handed off, clocks propagated"
  puts $handle ""
  puts $handle [format "%-14s %-6s %9s %11s %8s" group check wns tns failing]
  puts $handle [join $summary "\n"]
  puts $handle ""
  puts -nonewline $handle $body
  close $handle
  file rename -force $report_file.partial $report_file
  puts "$report_file: [llength $summary] group checks"
}

# The top's abstract must block every layer of each partition over the partition's whole area,
# since the chip sees the partitions only through it.
if {$mode eq "func" && $partition ne ""} {
  set report_file [file join $reports abstract.txt]
  file delete $report_file
  read_lef -library [file join $views $level.lef]
  set abstract {}
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $level]
    if {$master ne "NULL"} {
      set abstract $master
    }
  }
  if {$abstract eq ""} {
    error "$level.lef holds no macro $level"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lines {}
  set problems {}
  if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    lappend problems "abstract size differs from the die area"
  }
  set blocked {}
  foreach box [$abstract getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $partition} continue
    incr instances
    set layers {}
    foreach box [$master getObstructions] {
      lappend layers [[$box getTechLayer] getName]
    }
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set area [$inst getBBox]
    foreach layer [lsort -unique $layers] {
      set covered 0
      if {[dict exists $blocked $layer]} {
        foreach rect [dict get $blocked $layer] {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= [$area xMin] && $y0 <= [$area yMin] && $x1 >= [$area xMax] && $y1 >= [$area yMax]} {
            set covered 1
          }
        }
      }
      if {!$covered} {
        lappend problems "[$inst getName]: $layer not blocked"
      }
    }
    lappend lines [format "%-10s %9.2f %9.2f %9.2f %9.2f  %s" [$inst getName] \
      [expr {double([$area xMin]) / $dbu}] [expr {double([$area yMin]) / $dbu}] \
      [expr {double([$area xMax]) / $dbu}] [expr {double([$area yMax]) / $dbu}] [join [lsort -unique $layers] " "]]
  }
  if {!$instances} {
    lappend problems "no instance of $partition"
  }

  set handle [open $report_file w]
  puts $handle "Abstract $level.lef against the partitions of [file normalize [file join $::env(RESULTS) 6_final.odb]]"
  puts $handle [format "size %.2f x %.2f um" [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}]]
  puts $handle ""
  puts $handle "obstructions:"
  dict for {layer rects} $blocked {
    foreach rect $rects {
      puts $handle [format "  %-10s %9.2f %9.2f %9.2f %9.2f" $layer {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
  }
  puts $handle ""
  puts $handle [format "%-10s %9s %9s %9s %9s  %s" instance x0 y0 x1 y1 "partition layers"]
  puts $handle [join $lines "\n"]
  puts $handle ""
  foreach problem $problems {
    puts $handle "FAIL: $problem"
  }
  if {![llength $problems]} {
    puts $handle "PASS: $instances partitions blocked on every layer they use"
  }
  close $handle
  if {[llength $problems]} {
    error "$report_file: [join $problems {, }]"
  }
  puts "$report_file: $instances partitions covered"
}
