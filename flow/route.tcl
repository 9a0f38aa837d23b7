source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 5_1_grt.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

set drc_report [file join $::env(REPORTS) 5_2_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# diodes where the routed wires still break the antenna rule, and the router again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file [file join $::env(REPORTS) 5_2_route_antennas.rpt]
global_connect

write_db [file join $::env(RESULTS) 5_2_route.odb]
