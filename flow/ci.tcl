source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 3_place.odb]
source [file join [file dirname [info script]] rc.tcl]

set block [ord::get_db_block]
set failures {}
proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

# unconstrained endpoints in each mode: data arrives but nothing requires it. Scan inputs that the chains
# do not reach yet, pins that no arc reaches (a partition's scan outputs before stitching) and pins
# whose only missing check is hold are left out.
foreach sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
  read_sdc $sdc
  set listing [file join $::env(REPORTS) ci_unconstrained_[file rootname [file tail $sdc]].txt]
  check_setup -verbose -unconstrained_endpoints > $listing
  set handle [open $listing]
  set lines [split [read $handle] "\n"]
  close $handle
  set count 0
  foreach line $lines {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning*" $pin]} {
      continue
    }
    if {[regexp {/(SCD|SCE)$} $pin] && [[sta::sta_to_db_pin [get_pins $pin]] getNet] eq "NULL"} {
      continue
    }
    set endpoint [concat [get_pins -quiet $pin] [get_ports -quiet $pin]]
    if {[llength [find_timing_paths -to $endpoint -path_delay max]]
        || ![llength [find_timing_paths -to $endpoint -path_delay max -unconstrained]]} {
      continue
    }
    incr count
    puts "unconstrained in [file tail $sdc]: $pin"
  }
  if {$count} {
    fail "$count unconstrained endpoints with [file tail $sdc]"
  }
}

# macros placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# every supply pin on its net, and each net one grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [file join $::env(REPORTS) ci_grid_$net.rpt]} message]} {
    fail "grid $net: $message"
  }
}

if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
puts "flow checks passed"
