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
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db [file join $::env(RESULTS) 4_shift.odb]
