# Top clock steps: own trunks in the south edge gap, and the balance of the
# stop gates and the top's tree against the partitions' insertion

# The partitions leave no rows and their abstracts block Metal1 to Metal5,
# so every net that passes a partition runs in an edge gap. The tree
# builder would drop its buffers over the partitions, hundreds of microns
# from any row, so each clock gets a trunk of its own in the gap first.
proc prepare_trees {} {
  set block [ord::get_db_block]

  # The top's rows were legalized without padding, and padding now would
  # move hundreds of cells out of the crowded spine.
  set_placement_padding -global -left 0 -right 0

  # The channel blockages only steered the placer away from the channels.
  # The stop gates' branches run up the channels and are legalized there.
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  # Clock nets are routed on Metal4 and Metal5, which have a quarter of the
  # lower layers' resistance, and the trees are estimated so.
  set_wire_rc -clock -layer Metal4
  set core [$block getCoreArea]
  set west_x [expr {[ord::dbu_to_microns [$core xMin]] + 2 * $::site_width}]
  set gap_rows [lmap row {0 1 2 3 4 5} {expr {[ord::dbu_to_microns [$core yMin]] + ($row + 0.5) * $::row_height}}]
  set region_x [expr {[ord::dbu_to_microns [[[$block findInst u_part1] getBBox] xMax]] + $::channel + 60.0}]

  # The placer leaves an inferred clock gate near its enable logic, up to
  # millimetres from the registers that it clocks, and the gated trees then
  # ran 2.4 ns behind the free ones. Each gate is moved to the centre of its
  # registers before the trees are built.
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clkrst.u_gate* [$inst getName]]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    if {!$count} continue
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    incr moved
  }
  puts "clock: $moved clock gates moved to their registers"

  # rx_clk trunks to the partitions' south edges
  foreach index {0 1 2 3} {
    set sink [[$block findInst u_part$index] findITerm rx_clk]
    set port_net [[$block findBTerm rx_clk$index] getNet]
    $sink disconnect
    lassign [port_center rx_clk$index] pin_x pin_y
    lassign [pin_center $sink] sink_x sink_y
    set row_y [lindex $gap_rows $index]
    set points [list $pin_x $pin_y $west_x $pin_y $west_x $row_y $sink_x $row_y $sink_x $sink_y]
    $sink connect [lindex [build_trunk rx_trunk$index $port_net $points] 0]
  }

  # core_clk and reg_clk trunks to the top region
  foreach {clock row} {core_clk 4 reg_clk 5} {
    set port_net [[$block findBTerm $clock] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![string match u_clkrst.u_gate* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    lassign [port_center $clock] pin_x pin_y
    set row_y [lindex $gap_rows $row]
    set points [list $pin_x $pin_y $west_x $pin_y $west_x $row_y $region_x $row_y]
    lassign [build_trunk ${clock}_trunk $port_net $points] entry taps
    set ::trunk_stages($clock) [expr {[llength $taps] / 3}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $entry
    }
  }

  # The inferred clock gates get a tree of their own, fed beside the last
  # stage of the core_clk trunk. On the trunk's end with the free
  # registers, each gate reached its pin as late as they did, and its own
  # tree (0.5 to 1.4 ns) then came on top (run AC). Each gate's tree is
  # levelled with the free registers after the trees are built
  # (level_gated_trees).
  set last [$block findInst core_clk_trunk_[expr {$::trunk_stages(core_clk) - 1}]]
  lassign [pin_center [$last findITerm A]] last_x last_y
  set gate_root [place_buffer gate_root $::trunk_buffer $last_x $last_y PLACED]
  [$gate_root findITerm A] connect [[$last findITerm A] getNet]
  set gate_net [clock_net gate_root_net]
  [$gate_root findITerm X] connect $gate_net
  # Only the gates on the core_clk trunk's end move: the register port's
  # gates stay on reg_clk. (Run AD moved every gate, so 77 of reg_clk's
  # registers ran on core_clk, which the scan shift simulation found as a
  # chain with two clocks.)
  set trunk_end [[$last findITerm X] getNet]
  set ::core_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clkrst.u_gate* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $trunk_end} continue
    $clock_pin disconnect
    $clock_pin connect $gate_net
    lappend ::core_gates [$inst getName]
  }
  puts "clock: [llength $::core_gates] core_clk clock gates on a tree of their own"

  # stop gates: a trunk along the gap, a branch up each channel
  set port_net [[$block findBTerm core_clk] getNet]
  lassign [port_center core_clk] pin_x pin_y
  set row_y [lindex $gap_rows 5]
  set ::stop_row_y $row_y
  set far_x [lindex [pin_center [[$block findInst u_clkrst.u_gate3.u_cell] findITerm CLK]] 0]
  set points [list $pin_x $pin_y $west_x $pin_y $west_x $row_y $far_x $row_y]
  set taps [lindex [build_trunk stop_trunk $port_net $points] 1]
  foreach index {0 1 2 3} {
    set clock_pin [[$block findInst u_clkrst.u_gate$index.u_cell] findITerm CLK]
    $clock_pin disconnect
    lassign [pin_center $clock_pin] gate_x gate_y
    set part_box [[$block findInst u_part$index] getBBox]
    if {$index < 2} {
      set lane_x [expr {[ord::dbu_to_microns [$part_box xMax]] + $::channel - $::macro_halo - 14.0}]
    } else {
      set lane_x [expr {[ord::dbu_to_microns [$part_box xMin]] - $::channel + $::macro_halo + 1.0}]
    }
    # the trunk net that passes last before the channel
    set tap_net $port_net
    foreach {net x y} $taps {
      if {$x <= $lane_x} {
        set tap_net $net
      }
    }
    set points [list $lane_x $row_y $lane_x [expr {$gate_y - 2 * $::row_height}] $gate_x $gate_y]
    $clock_pin connect [lindex [build_trunk stop_branch$index $tap_net $points] 0]
  }

  # The stop gate's own cell drove each partition's pclk pin at 162 ps of
  # slew at the typical corner, against the 150 ps limit (run AC). A buffer
  # at the pin drives it instead.
  foreach index {0 1 2 3} {
    set pin [[$block findInst u_part$index] findITerm pclk]
    set net [$pin getNet]
    lassign [pin_center $pin] x y
    set buffer [place_buffer stop_out$index $::stop_out_buffer $x $y PLACED]
    $pin disconnect
    [$buffer findITerm A] connect $net
    set pin_net [clock_net pclk_pin$index]
    [$buffer findITerm X] connect $pin_net
    $pin connect $pin_net
  }
  detailed_placement -max_displacement $::max_displacement

  # The builder balanced every sink of core_clk, the stop gates at the end
  # of their trunk too, and put a thousand delay buffers ahead of the
  # trunks. It is given the nets that need a tree instead: the ends of the
  # core_clk and reg_clk trunks and the outputs of the inferred clock gates.
  set ::tree_nets {}
  foreach clock {core_clk reg_clk} {
    lappend ::tree_nets [[[$block findInst ${clock}_trunk_[expr {$::trunk_stages($clock) - 1}]] findITerm X] getNet]
  }
  lappend ::tree_nets $gate_net
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_clkrst.u_gate* [$inst getName]]} continue
    lappend ::tree_nets [[$inst findITerm GCLK] getNet]
  }
  set ::tree_nets [lmap net $::tree_nets {$net getName}]
  rename ::clock_tree_synthesis ::build_clock_trees
  proc ::clock_tree_synthesis {args} {
    ::build_clock_trees {*}$args -clk_nets $::tree_nets
  }
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# A buffer at x, y (um), on the site grid of the row below y.
proc place_buffer {name master_name x y status} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [dbu $::site_width]
  set row_height [dbu $::row_height]
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {[$core xMin] + (([dbu $x] - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (([dbu $y] - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {min($x, [$core xMax] - [$master getWidth])}]
  set inst [odb::dbInst_create $block $master $name]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffers every trunk_step um along a path of points, fed from input_net.
# Returns the last net and, for each buffer, its output net and position.
proc build_trunk {name input_net points} {
  set taps {}
  set net $input_net
  set travelled 0.0
  set next $::trunk_step
  set stage 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $next <= $travelled + $length} {
      set fraction [expr {($next - $travelled) / $length}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      set buffer [place_buffer ${name}_$stage $::trunk_buffer $x $y PLACED]
      [$buffer findITerm A] connect $net
      set net [clock_net ${name}_net_$stage]
      [$buffer findITerm X] connect $net
      lappend taps $net $x $y
      incr stage
      set next [expr {$next + $::trunk_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [list $net $taps]
}

# A chain of count delay buffers between net and the given loads, at x, y
proc insert_delay {net loads count name x y} {
  set input_net $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [place_buffer ${name}_$stage $::delay_buffer $x $y PLACED]
    [$buffer findITerm A] connect $input_net
    set input_net [clock_net ${name}_net_$stage]
    [$buffer findITerm X] connect $input_net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The partitions' registers lie the partition's own insertion beyond their
# pclk pins. The gates are levelled first, then whichever of the top's tree
# and the gates' trunk arrives first is delayed at its root until the two
# means agree.
proc balance_trees {} {
  set block [ord::get_db_block]

  # The tree builder splits a clock gate whose registers lie far apart into
  # the gate and a clone, and leaves the clone's clock pin open. It joins
  # the original's clock net here.
  foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
    set source [[$block findInst $original] findITerm CLK]
    $clock_pin connect [$source getNet]
    puts "clock: [$inst getName] clocked from [[$source getNet] getName]"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # tree buffers beside their far sinks, before the trees are levelled
  split_far_sinks
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement

  # gated trees level with the free registers, measured again once
  level_gated_trees gate_delay0
  level_gated_trees gate_delay1

  set partition_insertion [partition_insertion]
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement
  level_stop_gates stop_delay
  balance_top clock_delay $partition_insertion 3

  delay_serdes_inputs

  # the trunks stay where they are through later repairs
  fix_clock_cells
}

# The tree builder left some buffers of the gated trees up to 1.2 mm from
# sinks of a group spread over the region, and those sinks read up to
# 0.7 ns of clock slew at the typical corner (run AC). The leaf sinks
# (registers, banks and clock gates) of a tree buffer that lie more than
# clock_max_wire_length from it are grouped, each group within that length
# of its first sink, and each group goes to a new buffer of the same cell at
# its centre, fed from the same net; a buffer with no near sinks takes the
# first group itself. The levels of the tree stay as they were. Run AD moved
# a buffer whose sinks all lay far to their centre as one group, which left
# the four banks of each column on one buffer over 1.4 mm. Buffer inputs
# are never split off: a trial that split them too carried the long wires up
# to the clock gates' own outputs and put one gated group 3.9 ns behind the
# free registers. (The resizer's repair_clock_nets buffered the trunks too,
# which put the far partition's pin 4.8 ns after the near one's, and it
# can't be held off a net.)
proc split_far_sinks {} {
  set block [ord::get_db_block]
  set limit [dbu $::clock_max_wire_length]
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set near 0
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      # a tree buffer's input stays where it is, so that the long wires
      # climb one level only, to nets whose loads are buffer inputs
      if {[string match clkbuf* [[$iterm getInst] getName]] ||
          abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        incr near
        continue
      }
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] seed seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
          lset groups $index end+1 [list $iterm $x $y]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list [list $iterm $x $y]]
      }
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
      if {!$near && $index == 0} {
        # the buffer itself takes the first group, whose sinks stay on it
        $inst setLocation [dbu $x] [dbu $y]
        incr moved
        incr index
        continue
      }
      # a name not yet taken
      set suffix _far$index
      while {[$block findInst [$inst getName]$suffix] ne "NULL"} {
        append suffix _
      }
      set buffer [place_buffer [$inst getName]$suffix [[$inst getMaster] getName] $x $y PLACED]
      [$buffer findITerm A] connect [[$inst findITerm A] getNet]
      set far_net [clock_net [$net getName]$suffix]
      [$buffer findITerm X] connect $far_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      incr added
      incr index
    }
  }
  puts "clock: $added tree buffers added and $moved moved beside sinks over $::clock_max_wire_length um away"
}

# partition's mean pclk insertion from the routed partition's final stage
# (PART_ARRIVALS). Run AE balanced against the tree stage's 2.206 ns; the
# routed partition's pclk reaches its registers at 1.981 ns on the mean.
proc partition_insertion {} {
  set file [open $::env(PART_ARRIVALS)]
  set insertion ""
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "pclk"} {
      set insertion [lindex $line 3]
    }
  }
  close $file
  if {$insertion eq ""} {
    error "clock: no pclk insertion in the partition's arrivals"
  }
  return $insertion
}


# The stop gates' partition pins level with the latest. The chain stands at
# the branch's first buffer, so that the trunk's own buffer still drives the
# branch's first 600 um up the channel; a chain in the gap left that wire to
# a sg13g2_buf_2, 0.4 ns slower routed than estimated (run AC, stop_delay1).
proc level_stop_gates {name} {
  set block [ord::get_db_block]
  set latest 0.0
  foreach index {0 1 2 3} {
    set latest [expr {max($latest, [arrival u_part$index/pclk])}]
  }
  foreach index {0 1 2 3} {
    set early [expr {$latest - [arrival u_part$index/pclk]}]
    set count [expr {int(round($early / $::delay_buffer_step))}]
    puts [format "clock: %s: pclk pin %d at %.3f ns, %.3f ns before the latest, %d delay buffers" $name $index \
      [arrival u_part$index/pclk] $early $count]
    if {!$count} continue
    set branch_root [$block findInst stop_branch${index}_0]
    if {$branch_root eq "NULL"} {
      set input [[$block findInst u_clkrst.u_gate$index.u_cell] findITerm CLK]
    } else {
      set input [$branch_root findITerm A]
    }
    lassign [pin_center $input] x y
    insert_delay [$input getNet] [list $input] $count $name$index $x $y
  }
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement
}

# The top's tree against the partitions', measured again after each round:
# whichever arrives first is delayed at its root.
proc balance_top {name partition_insertion rounds} {
  set block [ord::get_db_block]
  set core_entry [[$block findInst core_clk_trunk_0] findITerm A]
  set stop_entry [[$block findInst stop_trunk_0] findITerm A]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [clock_arrivals core_clk] count least top_mean greatest
    set total 0.0
    foreach index {0 1 2 3} {
      set total [expr {$total + [arrival u_part$index/pclk]}]
    }
    set partition_mean [expr {$total / 4 + $partition_insertion}]
    set difference [expr {$partition_mean - $top_mean}]
    puts [format "clock: %s: round %d top mean %.3f ns, partition mean %.3f ns, difference %+.3f ns" \
      $name $round $top_mean $partition_mean $difference]
    set count [expr {int(round(abs($difference) / $::delay_buffer_step))}]
    if {!$count} break
    set entry [expr {$difference > 0 ? $core_entry : $stop_entry}]
    lassign [pin_center $entry] x y
    insert_delay [$entry getNet] [list $entry] $count $name$round [expr {$x + 20.0}] $y
    detailed_placement -max_displacement $::max_displacement
    estimate_parasitics -placement
  }
}

# Clock cells that later repairs and legalization leave where they stand
proc fix_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(rx_trunk|core_clk_trunk|reg_clk_trunk|stop_trunk|stop_branch|stop_delay|clock_delay|gate_root|gate_delay|stop_out)} \
        [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Register and macro clock pins below a clock net, through the tree's
# buffers; a clock gate's pin counts as a sink.
proc tree_sinks {net} {
  set buffers [concat $::cts_buffers $::cts_root_buffer $::trunk_buffer $::delay_buffer]
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $buffers} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
          continue
        }
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set nets $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each inferred clock gate's registers and the free registers (with the
# banks) are brought to the latest of their mean arrivals by delay buffers
# ahead of the gate's clock pin and ahead of the free tree's trunk stage.
# Delay buffers are added only, so a second call tops up what the first
# left short.
proc level_gated_trees {name} {
  set block [ord::get_db_block]
  set last [$block findInst core_clk_trunk_[expr {$::trunk_stages(core_clk) - 1}]]
  set free [mean_arrival [tree_sinks [[$last findITerm X] getNet]]]
  set latest $free
  set earliest $free
  set groups {}
  foreach inst [$block getInsts] {
    # core_clk's gates and the clones that the tree builder made of them
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gate_name [$inst getName]
    regexp {^clone_\d+_(.+)$} $gate_name -> gate_name
    if {$gate_name ni $::core_gates} continue
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set mean [mean_arrival $sinks]
    lappend groups $inst $mean
    set latest [expr {max($latest, $mean)}]
    set earliest [expr {min($earliest, $mean)}]
  }
  set added 0
  set index 0
  foreach {inst mean} $groups {
    set count [expr {int(round(($latest - $mean) / $::delay_buffer_step))}]
    if {$count > 0} {
      set input [$inst findITerm CLK]
      lassign [pin_center $input] x y
      insert_delay [$input getNet] [list $input] $count ${name}_$index $x $y
      incr added $count
    }
    incr index
  }
  set count [expr {int(round(($latest - $free) / $::delay_buffer_step))}]
  if {$count > 0} {
    set input [$last findITerm A]
    lassign [pin_center $input] x y
    insert_delay [$input getNet] [list $input] $count ${name}_free $x $y
    incr added $count
  }
  puts [format "clock: %s: free registers at %.3f ns, %d gated groups from %.3f to %.3f ns, %d delay buffers" \
    $name $free [expr {[llength $groups] / 2}] $earliest $latest $added]
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement
}

# SerDes inputs count from rx_clk's edge at its west pin, and each rx_clk
# reaches its partition's registers 2 to 4 ns later, so every SerDes input
# misses hold by up to 2.7 ns at the fast corner (run AB). Hold repair,
# which may use only the fastest delay cell, put about 2,500 of them in the
# south edge gap, whose routes then overflowed over the partitions' south
# edges. Ahead of that repair, each input gets a chain of the slowest delay
# cell ahead of its partition pin for all but hold_keep_ns of its miss;
# repair does the rest. Setup on these inputs has about 11 ns to spare.
set serdes_delay_cell sg13g2_dlygate4sd3_1
# the cell's delay at the fast corner, light load, rounded up
set serdes_delay_ns 0.3
set hold_keep_ns 0.2

# Run AE stacked each chain at its pin: the 33 pins of a lane lie within
# 70 um, so u_part3's lane 6 put 297 cells there, and the global router's
# overflow and the detailed router's last shorts lay in that heap. Each
# partition's chains are now laid out side by side in the gap under it, in
# the order of their pins: a chain's cells fill the gap's rows one column
# after another in a block of their own, and the blocks
# are spread to serdes_gap_fill of the gap's row length about the pins'
# centre, within the partition's width. The wires from the port to a chain
# and back to the pin are then what runs along the gap.
set serdes_gap_fill 0.55

proc delay_serdes_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::serdes_delay_cell]
  set cell_width [expr {[ord::dbu_to_microns [$master getWidth]] + $::site_width}]
  set added 0
  set pins 0
  foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock] || ![string match u_part* [$part getName]]} continue
    set box [$part getBBox]
    set part_x0 [ord::dbu_to_microns [$box xMin]]
    set part_x1 [ord::dbu_to_microns [$box xMax]]
    set part_y0 [ord::dbu_to_microns [$box yMin]]
    # the gap's rows under the partition
    set rows {}
    foreach row [$block getRows] {
      set row_y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
      if {$row_y + $::row_height <= $part_y0 + 1e-3} {
        lappend rows $row_y
      }
    }
    set rows [lsort -real -unique $rows]
    if {![llength $rows]} {
      error "hold: no rows in the gap under [$part getName]"
    }
    set chains {}
    foreach iterm [$part getITerms] {
      if {![string match serdes_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins [$part getName]/[[$iterm getMTerm] getName]] slack_min]
      set count [expr {int(floor((-$slack - $::hold_keep_ns) / $::serdes_delay_ns))}]
      if {$count <= 0} continue
      lassign [pin_center $iterm] x y
      lappend chains [list $x $count $iterm]
    }
    if {![llength $chains]} continue
    set chains [lsort -real -index 0 $chains]
    # each chain's block width, and the span of all blocks at the fill
    set total 0.0
    set centre 0.0
    foreach chain $chains {
      lassign $chain x count
      set columns [expr {int(ceil(double($count) / [llength $rows]))}]
      set total [expr {$total + $columns * $cell_width}]
      set centre [expr {$centre + $x}]
    }
    set centre [expr {$centre / [llength $chains]}]
    set span [expr {$total / $::serdes_gap_fill}]
    set pitch [expr {$span / $total}]
    set start [expr {$centre - $span / 2}]
    set start [expr {max($start, $part_x0 + 10.0)}]
    set start [expr {min($start, $part_x1 - 10.0 - $span)}]
    set start [expr {max($start, $part_x0)}]
    set block_x $start
    foreach chain $chains {
      lassign $chain x count iterm
      set net [$iterm getNet]
      for {set stage 0} {$stage < $count} {incr stage} {
        set row [lindex $rows [expr {$stage % [llength $rows]}]]
        set column [expr {$stage / [llength $rows]}]
        set cell [place_buffer serdes_delay_${added} $::serdes_delay_cell \
          [expr {$block_x + $column * $cell_width}] [expr {$row + 0.5 * $::row_height}] PLACED]
        [$cell findITerm A] connect $net
        set net [clock_net serdes_delay_net_${added}]
        $net setSigType SIGNAL
        [$cell findITerm X] connect $net
        incr added
      }
      $iterm disconnect
      $iterm connect $net
      incr pins
      set columns [expr {int(ceil(double($count) / [llength $rows]))}]
      set block_x [expr {$block_x + $columns * $cell_width * $pitch}]
    }
    puts [format "hold: %s: %d chains over %.1f to %.1f um in %d gap rows" [$part getName] \
      [llength $chains] $start $block_x [llength $rows]]
  }
  puts "hold: $added delay cells ahead of $pins SerDes inputs"
  global_connect
  detailed_placement -max_displacement $::max_displacement
  estimate_parasitics -placement
}
