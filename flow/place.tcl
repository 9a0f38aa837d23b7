source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 2_pdn.odb]
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# one tie cell for each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 [get_lib_pins */$tie]
}

# global placement, then pins again beside their logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
source [file join $::env(RESULTS) 2_floorplan_pins.tcl]
place_pins -hor_layers [lindex $::env(PIN_LAYERS) 0] -ver_layers [lindex $::env(PIN_LAYERS) 1]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# a buffer at every switching port, by hand for the inputs under case analysis, which buffer_ports skips
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_buffer
}

# electrical repair
repair_design

# legal placement, then setup repair at the slow corner and legal again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added here
global_connect

write_db [file join $::env(RESULTS) 3_place.odb]
write_verilog [file join $::env(RESULTS) 3_place.v]

set stage 3_place
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
