# Partition usrx_part settings

set block usrx_part
set kit_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_macros {}
source $::env(FLOW_DIR)/lib/strip.tcl

# floorplan
set target_utilization 0.52
set core_margin_x 4.8
set core_margin_y 3.78
set macro_halo 5.0

# Interface pins sit on the inner edge and their feedthrough twins on the
# outer edge at the same heights. The top's bands set the heights: buffer
# writes and page supply enter band A, everything else band B.
set band_a_signals {buf_valid buf_op buf_port buf_page buf_addr buf_mask buf_data
  page_req page_valid page_port page_num dbru_valid dbru_port dbru_alloc_id dbru_report
  stop_req stop_ack soft_rst}
set band_b_signals {grant_valid grant_data up_time reg_req reg_wr reg_addr reg_wdata
  reg_ack reg_rdata}
set pin_pitch 0.42
set pin_layers {Metal3 Metal5}

# scan: three chains on pclk, one on rx_clk
set scan_chains {
  0 pclk
  1 pclk
  2 pclk
  3 rx_clk
}
set scan_stripe_height 40.0

# placement and repair
set setup_margin 0.6
set max_rebuffer_depth 4
set placement_density 0.60
set max_displacement {240 378}

# clock trees and hold
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# 0.05 ns left 56 inputs 22 ps short of hold at sign-off's fast corner
set hold_margin 0.1
# the constraints' hold uncertainty, and more margin at SRAM inputs
# (with_sram_hold_margin)
set sdc_hold_uncertainty 0.05
set sram_extra_hold_margin 0.15
# hold repaired again on the routed wires' extraction (flow/lib/eco.tcl)
set eco_hold 1
set eco_hold_margin 0.05

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
