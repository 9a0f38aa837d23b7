source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 4_cts.odb]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# In shift mode one test clock drives the early lane trees and the late core tree, so paths
# that func times between unrelated clocks, or against a lane clock, meet here. The tree
# stage repaired hold in func; this stage repairs it with the shift constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# Sign-off counts a chain end's output hold from the mean arrival at every corner, and read a
# partition's chain end 0.234 ns short at the fast corner where this estimate had it met. Each
# scan output whose hold slack is under SHIFT_OUTPUT_MARGIN gets delay cells ahead of its port.
set block [ord::get_db_block]
foreach port [get_ports scan_out*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  for {set cells 0} {$cells < 6} {incr cells} {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack >= $::env(SHIFT_OUTPUT_MARGIN)} {
      break
    }
    set name [string map {[ _ ] _} [get_full_name $port]]_hold_$cells
    insert_buffer -buffer_cell $::env(SHIFT_OUTPUT_CELL) -net [$net getName] -buffer_name $name -net_name ${name}_net
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set pin [[$block findBTerm [get_full_name $port]] getBBox]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation [$pin xMin] [$pin yMin]
      }
    }
    estimate_parasitics -placement
  }
  puts [format "%s: hold slack %s ns after %d delay cells" [get_full_name $port] [get_property $port slack_min] $cells]
}
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db [file join $::env(RESULTS) 4_shift.odb]
