source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 6_final.odb]
set corner $::env(CORNERS)
set views [file join $::env(RESULTS) views]
file mkdir $views

# a model's arcs would include the ports' driving cell, so it is read from a copy of the SDC without one
set handle [open $::env(SDC_FUNC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $handle] ""]
close $handle
set model_sdc [file join $views $::env(DESIGN)_$corner.sdc]
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle

# the built tree's latency goes into the model's clock arcs
set ::clock_tree_built 1
read_sdc $model_sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -gndc_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner] \
  -cc_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  [file join $views $::env(DESIGN)_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN).lef]
  write_verilog [file join $views $::env(DESIGN).v]
}
