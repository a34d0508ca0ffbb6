# Clock tree stage: trees, constraints read again, setup and hold repair
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
set out $::env(BLOCK_DIR)

read_db $out/place.odb
source $platform/setRC.tcl
read_constraints_strictly
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -global -left 1 -right 1

# level's own steps around the tree builder, such as the top's stop gates
if {[file exists $::env(FLOW_DIR)/$block/cts.tcl]} {
  source $::env(FLOW_DIR)/$block/cts.tcl
}
if {[llength [info procs prepare_trees]]} {
  prepare_trees
}

# trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold at most eight sinks and the trunk is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets
puts "cts: [split_clock_fanout $cts_cluster_size [lindex $cts_buffers 1]] buffers split off over-full clock buffers"
estimate_parasitics -placement
if {[llength [info procs balance_trees]]} {
  balance_trees
}
detailed_placement -max_displacement $max_displacement

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again with the trees in place.
set ::clock_tree_built 1
read_constraints_strictly
estimate_parasitics -placement
report_clock_slack $out/cts_slack_unrepaired.txt
report_tree_figures $out/cts_tree.txt
write_clock_arrivals $out/cts_arrivals.txt

# setup, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin
with_sram_hold_margin {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_slack $out/cts_slack.txt
file delete -force $out/cts_paths.txt
report_worst_paths $out/cts_paths.txt
report_design_area
check_endpoints

write_db $out/cts.odb
