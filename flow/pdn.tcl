source [file join [file dirname [info script]] load.tcl]
read_db [file join $::env(RESULTS) 2_floorplan.odb]
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set sram_width $::env(SRAM_STRAP_WIDTH)
set sram_pitch $::env(SRAM_STRAP_PITCH)

if {$::env(OUTLINE) eq "partition"} {
  # rails up to TopMetal1 straps, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # Metal5 straps across the SRAMs' Metal4 supply pins, tied to the TopMetal1 straps above
  define_pdn_grid -macro -name sram -cells {RM_IHPSG13_*} -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch -offset [expr {$sram_pitch / 2}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # the TopMetal2 straps are the top's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  # the ring's south side clears the row of the lane ports' buffers under the partitions
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set south_offset [expr {$::env(LANE_PORT_ROWS) * $row_height + 0.72}]
  add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets [list 4.5 $south_offset 4.5 4.5]
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] \
    -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] \
    -extend_to_core_ring
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # each partition is joined from the TopMetal2 straps to its own TopMetal1 pins
  define_pdn_grid -macro -name partition -cells $::env(PDN_PARTITION_MASTER) -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

  # the turned window banks have their Metal4 supply pins across, so TopMetal1 straps reach them directly
  define_pdn_grid -macro -name sram -cells {RM_IHPSG13_*} -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid sram -layer TopMetal1 -width $sram_width -pitch $sram_pitch -offset [expr {$sram_pitch / 2}]
  add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
  add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
}
pdngen

write_db [file join $::env(RESULTS) 2_pdn.odb]

set stage 2_pdn
source [file join [file dirname [info script]] report.tcl]
