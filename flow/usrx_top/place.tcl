# Top placement: the top's own cells stay in the top region
#
# The region that the floorplan lists is not read by the global placer
# without a group, and with a group the legalizer stalled (run V). About a
# thousand of the top's cells were placed over the partitions, whose
# abstract leaves no routing capacity, and legalized into the edge gaps up
# to 1.7 mm from their logic (run U). For global placement alone, the core
# is narrowed to the region, with the port buffers held at their ports, so
# that every other cell is placed inside it; the core is restored before
# legalization.

source $::env(FLOW_DIR)/usrx_top/channels.tcl

proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst $bterm
      }
    }
  }
  return $found
}

# Tie cells that hold a partition's unused pins, each with the pin that it
# ties. Those at the outer partitions' far edges would otherwise be drawn
# across two partitions into the region (run T1 of the top).
proc partition_ties {} {
  set found {}
  foreach part [[ord::get_db_block] getInsts] {
    if {![[$part getMaster] isBlock] || ![string match u_part* [$part getName]]} continue
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          lappend found $inst $iterm
        }
      }
    }
  }
  return $found
}

proc before_global_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ::full_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set held 0
  foreach {inst bterm} [port_buffers] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held_port_buffers $inst
    incr held
  }
  set ties 0
  foreach {inst iterm} [partition_ties] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set box [$iterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held_port_buffers $inst
    incr ties
  }
  puts "place: $ties tie cells held at the partition pins that they tie"
  set region [$block findRegion top_region]
  set box [lindex [$region getBoundaries] 0]
  $block setCoreArea [odb::new_Rect [$box xMin] [$core yMin] [$box xMax] [$core yMax]]
  puts "place: $held port buffers held at their ports, core narrowed to the top region"
}

proc after_global_placement {} {
  [ord::get_db_block] setCoreArea [odb::new_Rect {*}$::full_core]
  foreach inst $::held_port_buffers {
    $inst setPlacementStatus PLACED
  }
  set outside 0
  set region [[ord::get_db_block] findRegion top_region]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax]} {
      incr outside
    }
  }
  puts "place: $outside movable cells outside the top region after global placement"

  # The channel blockages kept the placer out of the channels before the
  # core was narrowed; now they only pushed the tie cells of the partitions'
  # unused pins out to the edge gaps, up to 850 um from their pins, and
  # their nets up the channels (run Z: 199 such nets in each inner channel).
  # They go before legalization, so that ties and repeaters stand at their
  # pins.
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

proc before_repair {} {
  insert_channel_repeaters channel_place
}
