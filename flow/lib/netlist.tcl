# Netlist as it enters the floorplan, and its standard-cell area

# ABC's buffers out, scan flip-flops in, one tie cell for each tied pin
# scan_replace stops once the grid is built, so this runs ahead of the
# outline. Every flip-flop without a reset has RESET_B tied high, thousands
# of them on a single tie net, which repair_design never buffers.
proc prepare_netlist {} {
  remove_buffers
  scan_replace
  connect_gate_test_enables
  repair_tie_fanout sg13g2_tiehi/L_HI
  repair_tie_fanout sg13g2_tielo/L_LO
}

# standard cells and macros: count, cell area and macro area in um2
proc netlist_area {} {
  set count 0
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list $count $cells $macros]
}
