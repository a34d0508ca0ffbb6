# Top usrx_top settings

set block usrx_top
set kit_macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set part_views $::env(PART_VIEWS)
set block_macros [list usrx_part [dict create lef $part_views/usrx_part.lef \
  slow $part_views/usrx_part_slow.lib typ $part_views/usrx_part_typ.lib fast $part_views/usrx_part_fast.lib]]
source $::env(FLOW_DIR)/lib/strip.tcl

# floorplan
set macro_halo 5.0
set pin_pitch 0.48

# scan: three chains on core_clk and one on reg_clk for the top's own registers
set scan_chains {
  16 core_clk
  17 core_clk
  18 core_clk
  19 reg_clk
}
set scan_stripe_height 40.0

# placement and repair
set setup_margin 0.6
set max_rebuffer_depth 4
set placement_density 0.50
# Timing-driven placement leaves some of its buffers over a partition, up to
# 830 um from the nearest row now that the channels are blocked, so the top
# legalizes further than the default.
set max_displacement {1000 1000}

# clock trees and hold
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set hold_margin 0.05
# the constraints' hold uncertainty, and more margin at SRAM inputs
# (with_sram_hold_margin)
set sdc_hold_uncertainty 0.05
set sram_extra_hold_margin 0.15
# clock trunks in the edge gap, and delay cells for balancing them
set trunk_buffer sg13g2_buf_16
set trunk_step 600.0
set delay_buffer sg13g2_buf_2
set delay_buffer_step 0.1
# buffer between each stop gate and its partition's pclk pin
set stop_out_buffer sg13g2_buf_8
# longest clock wire that the tree stage leaves unbuffered, um
set clock_max_wire_length 300

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO stage: hold on the routed top's own extraction. The top's rows carry
# no padding (see the clock and route stages). Antenna repair stays off: on
# a trial from run AC's routed top it placed 1,456 diodes on 603 nets, and
# the router then began again from 5,513 violations, which costs about as
# long as the stage's first route; the top's antennas are an open item.
set eco_hold 1
set eco_hold_margin 0.05
set eco_padding 0
set eco_droute_iterations 10
set eco_antennas 0
# The ECO and final stages read the extraction as sign-off's corners do:
# wire capacitance 1.12 times nominal at the slow corner and 0.88 at the
# fast one (see read_corner_spef in the flow's kit views). Run AE's final
# stage read setup on the nominal wires and met it but for one endpoint;
# sign-off found 365 endpoints short by up to 0.508 ns.
set extraction_cap_scale {slow 1.12 fast 0.88}
# Run AC's routed top read 116 slew and 57 capacitance misses and setup
# misses at 72 endpoints on its extraction, which no later stage repaired.
set eco_design 1
set eco_setup 1
# Setup read 0.1 ns worse after the ECO's own detailed route (run AE3).
set eco_setup_margin 0.1
set eco_dont_use {sg13g2_buf_1}
