source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 5_5_hold.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# plain fill cells, since decap cells beside routed wires break Metal1 spacing
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db [file join $::env(RESULTS) 6_final.odb]
write_def [file join $::env(RESULTS) 6_final.def]
write_verilog [file join $::env(RESULTS) 6_final.v]

# extracted parasitics, nominal for the hand-off and scaled for each corner as sign-off scales them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS) 6_final.spef]
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -gndc_factor $factor -cc_factor $factor
  set spef [file join $::env(RESULTS) 6_final_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
set stage 6_final
source [file join [file dirname [info script]] report.tcl]
