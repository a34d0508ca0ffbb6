# Top power grid: Metal1 rails in the top region and channels, TopMetal1
# straps over the whole strip, Metal5 straps over the banks

source $::env(PART_DIR)/outline.tcl

# supply nets, partitions and banks included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps on the strip's pitch
# VDD lies on every partition's centre line and VSS half a pitch away, so
# over the partitions these straps are the partitions' own supply pins.
set strap_width 2.2
set centre [expr {[partition_x 0] + $partition_width / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {net phase} [list VDD 0.0 VSS [expr {$strap_pitch / 2}]] {
  set first [expr {$centre - $phase}]
  set first [expr {$first - floor(($first - $top_core_margin_x - $strap_width) / $strap_pitch) * $strap_pitch}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strap_width -pitch $strap_pitch \
    -offset [expr {$first - $top_core_margin_x}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# banks: Metal5 straps across the Metal4 supply pins, as in the partition
define_pdn_grid -name bank -macro -cells $kit_macros -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

# pdngen keeps its straps clear of the partitions, so each partition strap
# is continued here from the south channel to the north one. The top's
# straps then land on the partitions' supply pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
foreach index {0 1 2 3} {
  set part [$block findInst u_part$index]
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach shape [[$part findITerm $net] getGeometries] {
      lassign $shape layer box
      if {$layer ne $top_metal || [$box dy] < [$core dy] / 2} continue
      odb::dbSBox_create $swire $top_metal [$box xMin] [$core yMin] [$box xMax] [$core yMax] STRIPE
    }
  }
}
