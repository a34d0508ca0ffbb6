# Final stage: database, DEF and netlist of the routed level, and its
# timing on extracted parasitics
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
set out $::env(BLOCK_DIR)

# the top reads its last ECO round's database (FINAL_SOURCE)
set source eco
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
read_db $out/$source.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints_strictly

# Extraction drops the router's patches, so the database and DEF are
# written first.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/final_pg.v

# timing on extracted parasitics, slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
if {![info exists extraction_cap_scale]} {
  set extraction_cap_scale {slow 1.12 fast 0.88}
}
read_corner_spef slow $out/final.spef
report_clock_slack $out/final_slack.txt
file delete -force $out/final_paths.txt
report_worst_paths $out/final_paths.txt
report_tree_figures $out/final_tree.txt
write_clock_arrivals $out/final_arrivals.txt
report_design_area
check_antennas -report_file $out/final_antenna.rpt
