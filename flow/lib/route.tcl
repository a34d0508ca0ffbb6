# Routing stage: global route, repair, antennas, fill cells, detailed route
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(BLOCK_DIR)

read_db $out/cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints_strictly
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_placement_padding -global -left 1 -right 1
space_cuts_for_extraction

# level's own preparation, such as antenna cells at a block's pins
if {[file exists $::env(FLOW_DIR)/$block/route.tcl]} {
  source $::env(FLOW_DIR)/$block/route.tcl
}

# Detailed routing stops after a set number of rounds, and whatever it could
# not clear stands in the report. A level's hook may set fewer rounds, fewer
# antenna rounds, or no repair on the global routes.
foreach {name value} {droute_iterations 24 antenna_rounds 2 repair_global_routes 1
    repair_hold_on_global_routes 1 repair_antennas_first 1 antenna_congestion {}} {
  if {![info exists $name]} {
    set $name $value
  }
}

# global route
# Crowding Metal2 slows detailed routing most, so Metal2 and Metal3 give
# up more of their tracks than the upper layers.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# Global routing stops after ten rip-up rounds and leaves any overflow to
# the detailed router, which reports what it cannot clear.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $out/grt_slack_unrepaired.txt

# repair on global routes
if {$repair_global_routes} {
  # Extraction read up to 24% more load on SRAM outputs than the global
  # routes had shown (run U).
  repair_design -cap_margin 30
  repair_timing -setup -setup_margin $route_setup_margin
  if {$repair_hold_on_global_routes} {
    with_sram_hold_margin {
      repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    }
  }
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose

  # An incremental global route after these repairs spent over 40 minutes
  # in its maze router among the congested nets, twice, without ending. The
  # nets are routed again from the start instead, with the same limit.
  global_route -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $out/route_congestion_repair.rpt
}

# antennas, then fill cells ahead of detailed routing
if {$repair_antennas_first} {
  repair_antennas -iterations 5 -ratio_margin 20 {*}$antenna_congestion
}
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_slack $out/grt_slack.txt
file delete -force $out/grt_paths.txt
report_worst_paths $out/grt_paths.txt
write_db $out/grt.odb

# detailed route
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -droute_end_iter $droute_iterations -verbose 1

# Each antenna repair costs another detailed route, so it is repeated only
# while violations remain.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $out/route_antenna.rpt]
  if {!$violations} break
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 20
  filler_placement $fill_cells
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
}
global_connect

write_db $out/route.odb
