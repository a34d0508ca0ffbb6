# Partition power grid: Metal1 rails, TopMetal1 straps as the supply pins,
# Metal5 straps over the SRAMs

source $::env(PART_DIR)/outline.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps on the top's pitch
# VDD sits on the vertical centre line and VSS half a pitch to either side,
# so the straps land on the top's in both orientations. Each net starts at
# its own first position from the core's edge, measured to the strap's
# centre line.
set strap_width 2.2
set centre [expr {$partition_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {net phase} [list VDD 0.0 VSS [expr {$strap_pitch / 2}]] {
  set first [expr {$centre - $phase}]
  set first [expr {$first - floor(($first - $core_margin_x - $strap_width) / $strap_pitch) * $strap_pitch}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strap_width -pitch $strap_pitch \
    -offset [expr {$first - $core_margin_x}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins of every array
# A 20 um pitch puts VDD straps over both the periphery's VDD! and the
# array's VDDARRAY!, whichever way up the macro is placed.
define_pdn_grid -name sram -macro -cells $kit_macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
