source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off extracts the slow corner with 12% more wire capacitance and the fast one with 12%
# less, so the estimates take the same factors. The routed top missed setup by 0.63 ns more at
# sign-off than the flow's own nominal estimate had shown.
set rc_factors {slow 1.12 fast 0.88}
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer resistance capacitance]} {
    set target [list -layer $layer]
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line - kind resistance capacitance]} {
    set target [list $kind]
  } else {
    continue
  }
  foreach {corner factor} $rc_factors {
    if {$corner in $::env(CORNERS)} {
      set command [expr {[string match -layer* $target] ? "set_layer_rc" : "set_wire_rc"}]
      $command -corner $corner {*}$target -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}
close $platform_rc
