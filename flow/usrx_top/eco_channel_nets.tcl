# Edits of the top's seventh ECO round (eco7), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# 590 nets cross a channel from one partition's output straight to the
# next one's input. The route stage put no diode on them, since their
# wires at the top are under 40 um, but the partitions' own wires on both
# sides count as well: read flat from run AG's GDS with a driver's
# diffusion counted only through the layers made so far, ten of those
# inputs on u_part1 and u_part2 reached ratios of 227 to 276 against 200
# (tests/layout/antenna_strict.sh). Some of the inputs also load the net
# with up to 0.43 pF of the receiving partition's own wire, which the
# sending partition's port buffer (sg13g2_buf_1) was never sized for: with
# a diode on each net, sign-off read 16 diode pins at 2.56 to 3.12 ns of
# slew against 2.507 at the slow corner, and the partitions' cells behind
# those pins see the same edges. Each input whose slew on the extraction
# exceeds eco_channel_slew gets a buffer beside its pin, which drives it
# and stands in for a diode; every other input gets an sg13g2_antennanp.

set eco_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set eco_channel_slew 1.0
# distance from the partition's edge into the channel
set eco_channel_offset 2.0

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl

proc eco_channel_inputs {} {
  global eco_block
  set inputs {}
  foreach net [$eco_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set input ""
    set partitions 0
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} break
      incr partitions
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$partitions == 2 && $input ne ""} {
      lappend inputs $input
    }
  }
  return $inputs
}

# a point in the channel beside an input pin, on the partition's side
proc eco_channel_point {input width} {
  global eco_channel_offset
  set part_box [[$input getInst] getBBox]
  set pin_box [$input getBBox]
  set y [eco_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {abs([$pin_box xMin] - [$part_box xMin]) < abs([$pin_box xMax] - [$part_box xMax])} {
    set x [expr {[eco_um [$part_box xMin]] - $eco_channel_offset - $width}]
  } else {
    set x [expr {[eco_um [$part_box xMax]] + $eco_channel_offset}]
  }
  return [list $x $y]
}

set buffered 0
set diodes 0
set slews {}
foreach input [eco_channel_inputs] {
  set net [$input getNet]
  set pin_name "[[$input getInst] getName]/[[$input getMTerm] getName]"
  set slew [get_property [get_pins $pin_name] slew_max]
  lappend slews $slew
  if {$slew > $eco_channel_slew} {
    set master [[ord::get_db] findMaster $eco_fix_buffer]
    lassign [eco_channel_point $input [eco_um [$master getWidth]]] x y
    # Buffers and nets take names of their own: insert_buffer numbers both
    # from one counter, and a net named as a cell clashes in the netlist
    # (sign-off then read 50 of round 7's new nets without parasitics).
    insert_buffer -net [$net getName] -buffer_cell $eco_fix_buffer -location [list $x $y] \
      -buffer_name eco_channel_buffer -net_name eco_channel_net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend eco_new_cells [$iterm getInst]
      }
    }
    incr buffered
  } else {
    lassign [eco_channel_point $input [eco_um [$eco_diode_master getWidth]]] x y
    set inst [odb::dbInst_create $eco_block $eco_diode_master eco_diode_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend eco_new_cells $inst
    incr diodes
  }
}
set slews [lsort -real $slews]
puts "eco: [llength $slews] partition inputs driven by a partition, slew [lindex $slews 0] to\
  [lindex $slews end] ns"
puts "eco: $buffered buffers and $diodes diodes beside those inputs"
