# Edits of the top's third ECO round (eco3), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# 1. Partition scan outputs. Each partition's three pclk chains leave it at
#    the channel beside the partition, halfway up. Placement put the top's
#    port buffers of those chains (scan_out_N_buffer) in the middle of the
#    top region, so every chain ran from its partition to the top region's
#    centre and back out to the west edge: on run AF about 12 mm for
#    u_part3's chains where 9 mm reach the port, and sign-off read
#    scan_out[12] 0.296 ns and scan_out[0] 0.242 ns short in functional
#    mode. Here the buffers between the partition pin and the buffer at the
#    port are removed and a new chain of repeaters is laid from the
#    partition pin up the partition's channel, along the north edge gap and
#    down the west edge gap to that buffer, one repeater every
#    eco_scan_step um, the first beside the pin.
# 2. Electrical limits. The top's flow constraints hold scan_en and
#    test_mode at 0 in functional mode, and repair_design skips nets under
#    a constant, while sign-off judges their slew: run AF's scan enable
#    tree kept sg13g2_buf_1 drivers from placement at 3.36 ns against
#    2.51. This round runs repair_design with the two ports free. It then
#    reads the slew and capacitance violators left on the extraction and
#    mends each driver: a buffer becomes a larger one, any other driver
#    gets a buffer beside it. A clock buffer over the fanout limit, which
#    repair_design leaves, is split in two.
#
# The new and moved cells are legalized and their nets routed again by the
# stage (see the changed cells in eco.tcl).

set eco_scan_buffer sg13g2_buf_16
set eco_scan_step 600.0
set eco_split_buffer_suffix _split

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl

foreach part {0 1 2 3} {
  foreach chain {0 1 2} {
    eco_reroute_scan_out $part $chain
  }
}
eco_split_fanout
set_dont_touch [lmap inst $eco_new_cells {get_cells [$inst getName]}]
# repair_design with the test controls free, so that it sees their nets,
# then the functional case again for the timing repairs; the stage's own
# repair_design is not run a second time
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
set eco_design 0
eco_fix_limits
