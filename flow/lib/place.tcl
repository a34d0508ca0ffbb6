# Placement stage: global placement, scan chains, electrical repair and
# placed timing
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(BLOCK_DIR)

read_db $out/pdn.odb
source $platform/setRC.tcl
read_constraints_strictly
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# port buffers, then global placement
buffer_ports
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# chains follow the placement
stitch_chains $scan_chains $scan_stripe_height

# slew, capacitance and fanout, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# placed timing
estimate_parasitics -placement
report_clock_slack $out/place_slack.txt
file delete -force $out/place_paths.txt
report_worst_paths $out/place_paths.txt
report_design_area

# conditions that stop the flow
check_endpoints
check_macros
check_supplies

write_db $out/place.odb
