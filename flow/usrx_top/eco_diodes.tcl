# Edits of the top's seventh ECO round (eco7), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# The route stage put no diode on the 590 nets that cross a channel from
# one partition's output straight to the next one's input, since their
# wires at the top are under 40 um. The partitions' own wires on both
# sides count as well, though: read flat from the GDS with the driver's
# diffusion counted only through the layers made so far, ten of those
# inputs on u_part1 and u_part2 reached ratios of 227 to 276 against 200
# on run AG's layout (tests/layout/antenna_strict.sh). Every such input
# gets an sg13g2_antennanp beside its pin, in the channel.

set eco_diode_master [[ord::get_db] findMaster sg13g2_antennanp]
# distance from the partition's edge into the channel
set eco_diode_offset 2.0

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl

set added 0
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
  if {$partitions != 2 || $input eq ""} continue

  # the pin's side of its partition decides where the channel lies
  set part_box [[$input getInst] getBBox]
  set pin_box [$input getBBox]
  set pin_y [eco_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {abs([$pin_box xMin] - [$part_box xMin]) < abs([$pin_box xMax] - [$part_box xMax])} {
    set x [expr {[eco_um [$part_box xMin]] - $eco_diode_offset - [eco_um [$eco_diode_master getWidth]]}]
  } else {
    set x [expr {[eco_um [$part_box xMax]] + $eco_diode_offset}]
  }
  set inst [odb::dbInst_create $eco_block $eco_diode_master eco_diode_$added]
  [$inst findITerm A] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $pin_y]
  $inst setPlacementStatus PLACED
  lappend eco_new_cells $inst
  incr added
}
puts "eco: $added diodes beside partition inputs driven by a partition"
