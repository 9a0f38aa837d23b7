# Each clock pin's earliest, 98th-percentile and latest latency to the flops and SRAMs, nominal,
# on the extracted slow corner with the port driven as the SDC drives it. The top sets each
# partition pin's arrival from these.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog [file join $::env(RESULTS) 6_final.v]
link_design $::env(DESIGN)
read_spef [file join $::env(RESULTS) 6_final_slow.spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_timing_derate

set handle [open [file join $::env(RESULTS) views $::env(DESIGN)_latency.tcl] w]
foreach clock [all_clocks] {
  set times [lsort -real [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]]
  set p98 [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
  puts $handle [format "set partition_latency(%s) {%.3f %.3f %.3f}" [get_full_name [get_property $clock sources]] \
    [lindex $times 0] $p98 [lindex $times end]]
}
close $handle
