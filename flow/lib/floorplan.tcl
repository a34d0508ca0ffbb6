# Floorplan stage: outline, pins, macros and scan flip-flops
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
set out $::env(BLOCK_DIR)

read_verilog $out/synth.v
link_design $block
source $platform/setRC.tcl
read_constraints

prepare_netlist
lassign [netlist_area] cell_count cell_area macro_area

source $::env(FLOW_DIR)/$block/floorplan.tcl

# starting utilization over the rows, which leave out macros and keep-outs
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $out/floorplan.txt w]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization %.4f" [expr {$cell_area / $row_area}]]
close $report

write_db $out/floorplan.odb
