# Global-route congestion of a placed level, with no detailed routing
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
set out $::env(BLOCK_DIR)

read_db $out/place.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Capacity as detailed routing will see it. Metal2 loses most to pin
# access and Metal3 half, which keeps the router's first passes short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# A few rip-up rounds are enough for an estimate at placement.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $out/congestion_markers.rpt
