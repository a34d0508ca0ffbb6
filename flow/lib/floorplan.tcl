# Floorplan stage: outline, pins, macros and scan flip-flops
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
set out $::env(BLOCK_DIR)

read_verilog $out/synth.v
link_design $block
source $platform/setRC.tcl
read_constraints

# ABC's buffers
remove_buffers

source $::env(FLOW_DIR)/$block/floorplan.tcl

# scan_replace stops once the grid is built, so it runs here
scan_replace
connect_gate_test_enables

# starting utilization: standard cells over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $out/floorplan.txt w]
puts $report [format "cells %d" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization %.4f" [expr {$cell_area / ($core_area - $macro_area)}]]
if {[info exists target_utilization]} {
  puts $report [format "core_for_target_um2 %.1f" [expr {$cell_area / $target_utilization + $macro_area}]]
}
close $report

write_db $out/floorplan.odb
