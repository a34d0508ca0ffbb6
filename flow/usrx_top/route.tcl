# Antenna cells at the partitions' edges
# The partition's abstract carries no antenna values, so the top's wires on
# its inputs are judged against no gate area at all. Each input pin and each
# top gate that a partition drives gets an antenna diode beside it before
# global routing.
set block [ord::get_db_block]
set_placement_padding -global -left 0 -right 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
set_wire_rc -clock -layer Metal4
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# The chains that level the gated trees stand at their gates and carry a
# few microns of wire each; as clock nets they would go up to Metal4 and
# Metal5 at both ends, thousands of via stacks among the gates. They are
# routed as signals.
proc route_gate_chains_as_signals {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^gate_delay} [$net getName]]} {
      $net setSigType SIGNAL
      incr count
    }
  }
  puts "clock: $count gate delay chain nets routed as signals"
}
route_gate_chains_as_signals

# The channel blockages only steer the placer, and the diodes at the
# partitions' pins must sit in the channels.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Nets that the tree stage's repairs made between zones get repeaters round
# the partitions too (flow/usrx_top/channels.tcl).
source $::env(FLOW_DIR)/usrx_top/channels.tcl
insert_channel_repeaters channel_route

proc add_diode {net x y name} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A net whose pins lie within diode_min_hpwl of each other needs no diode:
# the smallest gate area in the library is 0.0975 um2, and a Metal2 wire
# 0.2 um wide and twice 40 um long gives a ratio of 164 against the limit
# of 200. Such nets are the SerDes inputs at the partitions' south edges
# and the feedthroughs across the channels (1,707 of 2,971 diodes in run
# AC), where the diodes crowded the channel between u_part0 and u_part1
# and the router left 219 of its 321 faults (run AC).
set diode_min_hpwl 40.0
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set diodes 0
set short_nets 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock] || ![string match u_part* [$part getName]]} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[net_hpwl $net] < $diode_min_hpwl} {
      incr short_nets
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] partition_diode_$diodes
      incr diodes
    } else {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock] || ![$sink isInputSignal]} continue
        lassign [$inst getLocation] x y
        add_diode $net $x $y partition_diode_$diodes
        incr diodes
      }
    }
  }
}
puts "antenna: $diodes diodes at the partitions' edges, none on $short_nets pins of nets under $diode_min_hpwl um"
detailed_placement -max_displacement $max_displacement
global_connect

# The clock nets' double spacing goes, as in the partition, so that global
# routing does not give it up one net per round.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# routing capacity
# Global routing of the top region asked for 1.6 times the vertical tracks
# that cross its middle bank rows, where only the spine is free. Metal4
# carries no cell pins, so its tracks go to the layer's own 0.42 um pitch,
# and every layer keeps more of its tracks than the shared adjustments allow.
set metal4 [[ord::get_db_tech] findLayer Metal4]
odb::dbTrackGrid_destroy [$block findTrackGrid $metal4]
make_tracks Metal4 -x_offset 0.21 -x_pitch 0.42 -y_offset 0.21 -y_pitch 0.42
set layer_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.0 Metal5 0.05}

# Run Z stopped in antenna repair when its legalizer could not place 11
# cells, hold buffers and a port buffer, in the then crowded edge gaps
# (DPL-0036); the top then ran no antenna repair. Repair on the global routes is back: without
# it, run AC's global routes read core_clk setup at -1.744 ns with 586
# failing endpoints, on nets that the tree stage had timed with 0.6 ns to
# spare and that the global router led round the banks (a nor2_2 driving
# 0.378 pF at a slew of 2.45 ns). In run Z the detailed router was stopped
# after its fourth round (iterations 0 to 3), with 665 nets across the
# partitions; with the nets led round them (run AC: global overflow 551),
# it runs to its sixteenth.
# Antenna repair runs on the global routes ahead of the one detailed route:
# run AE2's top left 614 nets over the ratio with diodes only at the
# partitions' edges, and a repair after detailed routing put the router
# back to thousands of violations (runs/run_ad.rst). The edge gaps that
# stopped run Z's legalizer now hold the SerDes chains spread out along
# them (flow/usrx_top/cts.tcl).
set repair_global_routes 1
set droute_iterations 15
set antenna_rounds 0
set repair_antennas_first 1
# The incremental route after the diodes stopped on the global routes'
# overflow (GRT-0232), which the route stage leaves to the detailed router.
set antenna_congestion -allow_congestion
