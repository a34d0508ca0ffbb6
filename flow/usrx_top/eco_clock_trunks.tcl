# Edits of the top's eighth ECO round (eco8), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# Flat timing of run AH (tests/flat/timing.py) put core_clk and pclk at
# 5.08 to 6.38 ns at the slow corner against an insertion target of 5.1 ns,
# with a skew of 1.302 ns against 0.8. Read on the top's own extraction of
# that layout, the clock trunks in the south edge gap carry a buffer every
# 600 um, and a stage took 0.20 to 0.24 ns, of which 0.17 to 0.19 ns was
# the sg13g2_buf_16 itself and 0.03 to 0.06 ns its wire: the trunk to the
# far partition ran at 0.4 ns a millimetre. The tree stage had also put
# delay chains of sg13g2_buf_2 ahead of the trunks and the stop gates'
# branches (11 at the trunk entries, 50 on the branches; 3.2 ns on the
# branch to u_part0 alone), levelled on placement estimates that the
# routed trunk missed by up to 0.8 ns.
#
# This round takes those chains out and every second buffer of the stop
# gates' trunk and of the core_clk trunk, so that each remaining buffer
# drives 1,200 um. Read on the extraction after this round, such a stage
# took 0.32 to 0.46 ns at the slow corner, where two stages of 600 um had
# taken 0.38 to 0.54 ns (late-derated figures), and u_part3's pclk pin came
# 0.96 ns earlier, chains included. Rounds 9 and 10
# (eco_clock_branches.tcl, eco_clock_levels.tcl) take the branches' loads
# off the trunk and level the trees again, each on its own extraction. The
# nets that gain loads lose their wires here, and the ECO stage routes them
# again.

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl
source $::env(FLOW_DIR)/usrx_top/eco_clock_procs.tcl

# every second trunk buffer, by the index that build_trunk gave it
set eco_trunk_bypass {
  stop_trunk {1 3 5 7 9 11}
  core_clk_trunk {1 3}
}
# delay chains of the tree stage, by name
set eco_chain_patterns {clock_delay* stop_delay*}

set bypassed 0
foreach {trunk indices} $eco_trunk_bypass {
  foreach index $indices {
    set inst [$eco_block findInst ${trunk}_$index]
    if {$inst eq "NULL"} {
      error "eco: no ${trunk}_$index"
    }
    eco_bypass $inst
    incr bypassed
  }
}
# chains: the buffers of each, from its input end, so that the loads climb
# to the net that fed the chain
set chained 0
foreach pattern $eco_chain_patterns {
  set names {}
  foreach inst [$eco_block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {_(\d+)$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set inst [$eco_block findInst $name]
    if {[[$inst getMaster] getName] ne $delay_buffer} {
      error "eco: $name is [[$inst getMaster] getName], not a delay buffer"
    }
    eco_bypass $inst
    incr chained
  }
}
puts "eco: $bypassed trunk buffers and $chained delay buffers bypassed"
foreach index {0 1 2 3} {
  set pin [get_pins u_clkrst.u_gate$index.u_cell/CLK]
  puts [format "eco: stop gate %d clock input on net %s" $index [get_full_name [get_nets -of_objects $pin]]]
}
