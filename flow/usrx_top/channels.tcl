# Repeaters that lead the top's nets round the partitions
#
# Each partition's abstract blocks Metal1 to Metal5, so a net whose pins lie
# on both sides of a partition must run along an edge gap and up the
# channels. The global router rarely found that detour: in run Z, 665 nets
# crossed a partition where it has no capacity (20,796 of the route stage's
# 35,703 overflow), and the placer's repairs had put buffers on the straight
# line between the pins, legalized far from any route that the net can take.
#
# The strip is cut by the partitions into five zones, west to east: the west
# channel, the channel between u_part0 and u_part1, the top region with its
# two channels, the channel between u_part2 and u_part3, and the east
# channel. A partition pin belongs to the zone at its edge. For each net
# whose pins lie in more than one zone, the driver's net gets an exit
# repeater in the edge gap at the edge of its own zone, once for each side
# on which other zones lie, and each other zone an entry repeater in the gap
# at its own edge, which drives that zone's pins. Every piece is then a
# straight run in a gap or within one zone, so that estimates, repair
# buffers and routes follow it. Clock nets have their own trunks and are
# left out, as are nets with a pin in a gap, whose routes run along that
# gap already.

# A repeater every so far along a gap: about 0.2 ns each at the slow
# corner, and 8 mm from the west channel to the east one.
set channel_repeater_step 600.0

proc channel_zones {} {
  set block [ord::get_db_block]
  set edges {}
  foreach index {0 1 2 3} {
    set box [[$block findInst u_part$index] getBBox]
    lappend edges [$box xMin] [$box xMax]
    set ::channel_y [list [$box yMin] [$box yMax]]
  }
  set ::channel_edges $edges
  set core [$block getCoreArea]
  lassign $edges p0_x0 p0_x1 p1_x0 p1_x1 p2_x0 p2_x1 p3_x0 p3_x1
  # zone: west edge, east edge, where its repeaters stand (x)
  set ::channel_zone_x [dict create \
    W [expr {([$core xMin] + $p0_x0) / 2}] \
    C01 [expr {($p0_x1 + $p1_x0) / 2}] \
    T_west [expr {$p1_x1 + [ord::microns_to_dbu [expr {$::channel / 2}]]}] \
    T_east [expr {$p2_x0 - [ord::microns_to_dbu [expr {$::channel / 2}]]}] \
    C23 [expr {($p2_x1 + $p3_x0) / 2}] \
    E [expr {($p3_x1 + [$core xMax]) / 2}]]
  set ::channel_gap_y [dict create \
    south [expr {([$core yMin] + [lindex $::channel_y 0]) / 2}] \
    north [expr {([lindex $::channel_y 1] + [$core yMax]) / 2}]]
}

# zone order, west to east
proc zone_rank {zone} {
  return [lsearch -exact {W C01 T C23 E} $zone]
}

# The zone of a point; G in an edge gap. A point over a partition (a pin on
# its edge) takes the zone on the nearer side.
proc point_zone {x y} {
  lassign $::channel_y y0 y1
  if {$y <= $y0 || $y >= $y1} {
    return G
  }
  set zones {W P0 C01 P1 T P2 C23 P3 E}
  set index 0
  foreach edge $::channel_edges {
    if {$x < $edge} {
      break
    }
    incr index
  }
  set zone [lindex $zones $index]
  if {![string match P* $zone]} {
    return $zone
  }
  set part [string index $zone 1]
  set x0 [lindex $::channel_edges [expr {2 * $part}]]
  set x1 [lindex $::channel_edges [expr {2 * $part + 1}]]
  return [lindex $zones [expr {$x - $x0 < $x1 - $x ? $index - 1 : $index + 1}]]
}

proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_net {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(core_clk|reg_clk|rx_clk\d)$} [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK pclk rx_clk A_CLK B_CLK}} {
      return 1
    }
  }
  return 0
}

proc channel_repeater {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site [ord::microns_to_dbu $::site_width]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Inserts the repeaters; prefix names this round's cells and nets.
proc insert_channel_repeaters {prefix} {
  set block [ord::get_db_block]
  channel_zones
  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [is_clock_net $net]} continue
    set driver ""
    set drivers 0
    set pins {}
    set in_gap 0
    # An input port under case analysis has no port buffer (test_mode), and
    # drives the net itself.
    set outputs 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        incr outputs
        continue
      }
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set zone [point_zone $x $y]
      set in_gap [expr {$in_gap || $zone eq "G"}]
      set driver [list $bterm $zone $x $y]
      incr drivers
    }
    foreach iterm [$net getITerms] {
      lassign [iterm_point $iterm] x y
      set zone [point_zone $x $y]
      if {$zone eq "G"} {
        set in_gap 1
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $zone $x $y]
        incr drivers
      } else {
        lappend pins [list $iterm $zone $x $y]
      }
    }
    if {$in_gap || $drivers != 1 || $outputs} continue
    # a gap net of an earlier round, whose repeaters the legalizer moved
    # from the gap into the channels beside it
    set driver_object [lindex $driver 0]
    set repeaters [expr {![string match *dbBTerm* $driver_object]
      && [string match channel_* [[$driver_object getInst] getName]]}]
    foreach pin $pins {
      if {![string match channel_* [[[lindex $pin 0] getInst] getName]]} {
        set repeaters 0
      }
    }
    if {$repeaters} continue
    set zones [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set driver_zone [lindex $driver 1]
    if {![llength [lsearch -all -inline -not -exact $zones $driver_zone]]} continue
    lappend plans $net $driver $pins
  }

  set count 0
  set nets 0
  array set ::channel_gap_nets {south 0 north 0}
  foreach {net driver pins} $plans {
    lassign $driver driver_iterm driver_zone driver_x driver_y
    # The gap nearer the driver and the pins that leave its zone, so that
    # the runs up the channels are short. Within 100 um of the middle, the
    # gap that has taken fewer nets so far. (With every net in the north gap
    # but those in the lowest 30%, about 140 nets from the west ports
    # overflowed the west channel's upper half and the north gap, run AB.)
    set total_y $driver_y
    set leaving 1
    foreach pin $pins {
      if {[lindex $pin 1] ne $driver_zone} {
        set total_y [expr {$total_y + [lindex $pin 3]}]
        incr leaving
      }
    }
    lassign $::channel_y y0 y1
    set offset [expr {$total_y / $leaving - ($y0 + $y1) / 2}]
    if {abs($offset) > [ord::microns_to_dbu 100.0]} {
      set gap [expr {$offset < 0 ? "south" : "north"}]
    } else {
      set gap [expr {$::channel_gap_nets(south) < $::channel_gap_nets(north) ? "south" : "north"}]
    }
    incr ::channel_gap_nets($gap)
    set gap_y [expr {[dict get $::channel_gap_y $gap] - [ord::microns_to_dbu [expr {$::row_height / 2}]]}]

    # pins by zone, zones by side of the driver's
    set by_zone {}
    foreach pin $pins {
      dict lappend by_zone [lindex $pin 1] [lindex $pin 0]
    }
    set driver_rank [zone_rank $driver_zone]
    foreach side {west east} {
      set side_zones {}
      dict for {zone iterms} $by_zone {
        if {$zone eq $driver_zone} continue
        if {($side eq "west") == ([zone_rank $zone] < $driver_rank)} {
          lappend side_zones $zone
        }
      }
      if {![llength $side_zones]} continue
      # exit repeater at the driver zone's edge on this side
      set exit_key [expr {$driver_zone eq "T" ? "T_$side" : $driver_zone}]
      set exit_x [dict get $::channel_zone_x $exit_key]
      set exit [channel_repeater ${prefix}_$count sg13g2_buf_8 $exit_x $gap_y]
      incr count
      [$exit findITerm A] connect $net
      set gap_net [odb::dbNet_create $block ${prefix}_net_$count]
      [$exit findITerm X] connect $gap_net
      # the gap run, with a repeater every channel_repeater_step um towards
      # the farthest entry
      set direction [expr {$side eq "west" ? -1 : 1}]
      set entry_x {}
      set far 0
      foreach zone $side_zones {
        set entry_key [expr {$zone eq "T" ? "T_[expr {$side eq "west" ? "east" : "west"}]" : $zone}]
        dict set entry_x $zone [dict get $::channel_zone_x $entry_key]
        set far [expr {max($far, abs([dict get $entry_x $zone] - $exit_x))}]
      }
      set step [ord::microns_to_dbu $::channel_repeater_step]
      set run_nets [list $gap_net]
      for {set along $step} {$along < $far - $step / 2} {incr along $step} {
        set repeater [channel_repeater ${prefix}_$count sg13g2_buf_8 [expr {$exit_x + $direction * $along}] $gap_y]
        incr count
        [$repeater findITerm A] connect [lindex $run_nets end]
        set run_net [odb::dbNet_create $block ${prefix}_net_$count]
        [$repeater findITerm X] connect $run_net
        lappend run_nets $run_net
      }
      foreach zone $side_zones {
        set x [dict get $entry_x $zone]
        set passed [expr {min(int(abs($x - $exit_x) / $step), [llength $run_nets] - 1)}]
        set entry [channel_repeater ${prefix}_$count sg13g2_buf_8 $x $gap_y]
        incr count
        [$entry findITerm A] connect [lindex $run_nets $passed]
        set zone_net [odb::dbNet_create $block ${prefix}_net_$count]
        [$entry findITerm X] connect $zone_net
        foreach iterm [dict get $by_zone $zone] {
          $iterm disconnect
          $iterm connect $zone_net
        }
      }
    }
    incr nets
  }
  puts "channels: $count repeaters on $nets nets that leave their zone,\
    $::channel_gap_nets(south) by the south gap and $::channel_gap_nets(north) by the north"
  # Repair may resize or remove them: held dont_touch, they stopped
  # repair_design, which could not buffer a net that they load (RSZ-3006).
  # The route stage inserts them again wherever a net leaves its zone.
  global_connect
  return $count
}
