source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 5_3_eco.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# The ECO's reroute moves wires, so slew and capacitance are reported once more on the wires it
# gave, in a session of their own, at sign-off's RC. Nothing is repaired here: a repair needs one
# more route. The database is written before the extraction, which drops the router's
# minimum-area patches: a database written after it kept 245 of 30,277 and failed sign-off's DRC
# on 15,345 Metal2 shapes.
write_db [file join $::env(RESULTS) 5_4_eco.odb]
if {$::env(ECO_REPAIR)} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -gndc_factor $factor -cc_factor $factor
    set spef [file join $::env(RESULTS) 5_4_eco_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  report_check_types -max_slew -max_capacitance -violators -max_count 20
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
