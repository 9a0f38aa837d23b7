source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
read_db [file join $::env(RESULTS) 5_3_eco.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# The database is written before each extraction, which drops the router's minimum-area
# patches: a database written after it kept 245 of 30,277 and failed sign-off's DRC on 15,345
# Metal2 shapes.
set database [file join $::env(RESULTS) 5_4_eco.odb]
write_db $database
if {!$::env(ECO_REPAIR)} {
  exit
}

# The ECO's reroute moves wires: a bank register's two-load output net went from 414 um to
# 1,480 um around a crowded corner. Slew and capacitance are therefore judged on the new wires,
# and any net still over is repaired and routed once more.
extract_corners 5_4_eco
report_check_types -max_slew -max_capacitance -violators -max_count 20
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance violations on the rerouted wires: $violations"
if {$violations > 0} {
  repair_routed_design
  repair_new_nets
  reroute 5_4_eco
  write_db $database
  extract_corners 5_4_eco
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
