# Top's standard-cell area, measured before the partition views exist
# The partitions are cut out of the netlist because their views come from a
# partition outline that this area helps derive. Tied partition pins then
# get no tie cell, so the area reads about 0.3% below the top's floorplan.
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set block_macros {}
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/netlist.tcl
set out $::env(BLOCK_DIR)

set file [open $out/synth.v]
set netlist [read $file]
close $file
regsub -all -lineanchor {^\s*usrx_part\s[^;]*;} $netlist {} netlist
set cut_netlist $out/cell_area_netlist.v
set file [open $cut_netlist w]
puts $file $netlist
close $file
unset netlist

read_verilog $cut_netlist
link_design $block
file delete $cut_netlist
prepare_netlist

lassign [netlist_area] cell_count cell_area macro_area
set report [open $out/cell_area.txt w]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
