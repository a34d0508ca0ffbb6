# Edits of the top's tenth ECO round (eco10), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# The tree stage levelled the top's clock trees on placement estimates:
# each inferred clock gate's registers against the free registers by their
# mean arrival, and the top against the partitions by the partition's
# mean insertion. On run AH's routed layout flat timing found the top's
# own registers over 0.95 ns at the slow corner, a few gated groups with
# registers spread over 0.5 ns lying 0.4 ns behind the rest, and the
# partitions' pins up to 0.39 ns apart. Round 8 (eco_clock_trunks.tcl)
# took out the tree stage's delay chains at the trunks and stop gates,
# and round 9 (eco_clock_branches.tcl) gave each stop gate's branch a
# buffer of its own and fed the core_clk trunk from the stop gates' trunk.
#
# This round measures every group of registers on its own extraction at
# the slow corner: the free registers of the top's tree, the registers of
# each core_clk clock gate, each partition, whose registers lie
# eco_part_offsets beyond its pclk pin, and each bank's clock pin, since
# the insertion and skew targets hold for every sink of core_clk and the
# tree stage leaves the banks about 1 ns early. Each group is then moved, by delay
# buffers taken out of or put into the chain ahead of its gate, its tree or
# its stop gate's branch, so that the middle of its range of arrivals
# comes to one time: with every group's own spread at 0.6 ns or less, all
# registers then fall within that spread and the rounding of the delay
# steps. The time is the earliest that every group can reach: a group can
# come earlier only by as many buffers as its chain holds.
#
# Arrivals are nominal: the late arrival at the slow corner over the
# constraints' late derate, as flat timing takes the middle of its early
# and late arrivals.

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl
source $::env(FLOW_DIR)/usrx_top/eco_clock_procs.tcl

# The partition's registers, nominal ns after its pclk pin, from the routed
# partition's own arrivals (PART_ARRIVALS), which count from a port with
# the constraints' driving cell. Driven by the stop gates' sg13g2_buf_8,
# they come eco_part_port_share earlier: flat timing of run AH at the slow
# corner read 1.57 to 2.17 ns where the partition's own run read 1.66 to
# 2.28 ns.
set eco_part_port_share 0.1
set arrivals [open $::env(PART_ARRIVALS)]
set eco_part_offsets {}
foreach line [split [read $arrivals] \n] {
  if {[lindex $line 0] eq "pclk"} {
    set eco_part_offsets [list [expr {[lindex $line 2] - $eco_part_port_share}] \
      [expr {[lindex $line 4] - $eco_part_port_share}]]
  }
}
close $arrivals
if {[llength $eco_part_offsets] != 2} {
  error "eco: no pclk arrivals in $::env(PART_ARRIVALS)"
}
puts [format "eco: partition registers taken at %.3f to %.3f ns beyond the pin" {*}$eco_part_offsets]
set eco_late_derate 1.05
set eco_level_report $out/${target}_clock_levels.txt

proc eco_nominal {pin} {
  global eco_late_derate
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    error "eco: no arrival at $pin"
  }
  return [expr {$value / $eco_late_derate}]
}

proc eco_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"}]
}

# register clock pins below a net, through buffers; clock gates and
# macros end the walk and are not counted
proc eco_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[eco_is_buffer $inst]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
          continue
        }
        if {[$master isSequential] && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $pins
}

# clock gates whose clock pin lies below a net, through buffers
proc eco_gates_below {net} {
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_buffer $inst]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        }
      }
    }
    set nets $next
  }
  return $gates
}

# the delay buffers in a row ahead of a pin, nearest first
proc eco_chain_ahead {iterm} {
  global delay_buffer
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $delay_buffer
        || ![string match *delay* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc eco_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [eco_nominal $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high]
}

# groups: name, kind, the pin that its shift acts at, its chain, range
set groups {}
set trunk_end [$eco_block findInst core_clk_trunk_4]
if {$trunk_end eq "NULL"} {
  error "eco: no core_clk_trunk_4"
}
set free_pins [eco_register_pins [[$trunk_end findITerm X] getNet]]
lappend groups [list free top [$trunk_end findITerm A] [eco_chain_ahead [$trunk_end findITerm A]] \
  [eco_range $free_pins] [llength $free_pins]]
# core_clk's clock gates: those below gate_root
set gate_root [$eco_block findInst gate_root]
if {$gate_root eq "NULL"} {
  error "eco: no gate_root"
}
foreach inst [eco_gates_below [[$gate_root findITerm X] getNet]] {
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set pins [eco_register_pins $output]
  if {![llength $pins]} continue
  lappend groups [list [$inst getName] top [$inst findITerm CLK] [eco_chain_ahead [$inst findITerm CLK]] \
    [eco_range $pins] [llength $pins]]
}
lassign $eco_part_offsets part_low part_high
foreach index {0 1 2 3} {
  set pin [eco_nominal u_part$index/pclk]
  set branch [$eco_block findInst stop_branch${index}_0]
  lappend groups [list u_part$index partition [$branch findITerm A] [eco_chain_ahead [$branch findITerm A]] \
    [list [expr {$pin + $part_low}] [expr {$pin + $part_high}]] 0]
}
set banks 0
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} continue
  set value [eco_nominal "[$inst getName]/A_CLK"]
  lappend groups [list [$inst getName] bank [$inst findITerm A_CLK] {} [list $value $value] 1]
  incr banks
}
if {$banks != 8} {
  error "eco: $banks banks found, 8 expected"
}

# one delay buffer's nominal delay, measured on the chains that stand
set steps {}
foreach group $groups {
  foreach buffer [lindex $group 3] {
    lappend steps [expr {[eco_nominal [$buffer getName]/X] - [eco_nominal [$buffer getName]/A]}]
  }
}
if {[llength $steps] < 10} {
  error "eco: only [llength $steps] delay buffers to measure a step on"
}
set steps [lsort -real $steps]
set step [lindex $steps [expr {[llength $steps] / 2}]]
puts [format "eco: delay buffer step %.3f ns (median of %d)" $step [llength $steps]]

# Late clock gates
# A clock gate whose registers come later than its own chain can take back
# sets the level for every group: in run AJ the registers of _262727_ lay
# 0.5 ns behind the next gate's, at the end of a 400 um leaf wire, and the
# level came 0.43 ns past the insertion target. Such a gate's chain, or its
# clock pin, moves up the gate tree to the input net of the buffer that
# drives it, one buffer at a time, taking that buffer's delay off its
# registers. A gate moves up at most eco_lift_levels buffers, never past
# gate_root's own tree, and only onto a net under the fanout limit. The
# moves are planned on the extraction first and made afterwards.
set eco_lift_levels 3
set eco_lift_fanout 8
set lift_lines {}
set lifted [dict create]
set joints [dict create]
set added_loads [dict create]
while {1} {
  set latest ""
  set latest_value -1e9
  foreach group $groups {
    lassign $group name kind pin chain range
    set value [expr {([lindex $range 0] + [lindex $range 1]) / 2 - [llength $chain] * $step}]
    if {$value > $latest_value} {
      set latest $name
      set latest_value $value
    }
  }
  set index [lsearch -exact -index 0 $groups $latest]
  lassign [lindex $groups $index] name kind pin chain range sinks
  if {$kind ne "top" || $name eq "free"} break
  if {[dict exists $lifted $name] && [dict get $lifted $name] >= $eco_lift_levels} break

  # the net on which the gate joins the tree now
  if {[dict exists $joints $name]} {
    set net [dict get $joints $name]
  } elseif {[llength $chain]} {
    set net [[[lindex $chain end] findITerm A] getNet]
  } else {
    set net [$pin getNet]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![eco_is_buffer $driver] || ![string match clkbuf_*gate_root_net [$driver getName]]} break
  set up [[$driver findITerm A] getNet]
  set loads 0
  foreach iterm [$up getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[dict exists $added_loads [$up getName]]} {
    incr loads [dict get $added_loads [$up getName]]
  }
  if {$loads + 1 > $eco_lift_fanout} break
  set gain [expr {[eco_nominal [$driver getName]/X] - [eco_nominal [$driver getName]/A]}]
  if {$gain <= 0} break

  dict set joints $name $up
  dict incr lifted $name
  dict incr added_loads [$up getName]
  lassign $range low high
  lset groups $index [list $name $kind $pin $chain [list [expr {$low - $gain}] [expr {$high - $gain}]] $sinks]
  lappend lift_lines [format "lifted %s above %s, %.3f ns earlier" $name [$driver getName] $gain]
}

# the moves: the pin that joined the old net joins the new one
dict for {name up} $joints {
  set index [lsearch -exact -index 0 $groups $name]
  lassign [lindex $groups $index] name kind pin chain
  set joint [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : $pin}]
  set old [$joint getNet]
  set inst [$joint getInst]
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $joint disconnect
  $joint connect $up
  $inst setDoNotTouch $touched
  foreach net [list $old $up] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach line $lift_lines {
  puts "eco: $line"
}

# the earliest middle that every group reaches
set eco_level_target -1e9
foreach group $groups {
  lassign $group name kind pin chain range
  lassign $range low high
  set middle [expr {($low + $high) / 2}]
  set eco_level_target [expr {max($eco_level_target, $middle - [llength $chain] * $step)}]
}
puts [format "eco: groups levelled at a middle of %.3f ns" $eco_level_target]

set report [open $eco_level_report w]
puts $report [format "%-24s %-9s %5s %8s %8s %6s %6s %8s %8s" group kind sinks low high chain change low_new high_new]
set before_low 1e9
set before_high -1e9
set after_low 1e9
set after_high -1e9
set added 0
set removed 0
set index 0
foreach group $groups {
  lassign $group name kind pin chain range sinks
  lassign $range low high
  set middle [expr {($low + $high) / 2}]
  set change [expr {int(round(($eco_level_target - $middle) / $step))}]
  set change [expr {max($change, -[llength $chain])}]
  set shift [expr {$change * $step}]
  puts $report [format "%-24s %-9s %5d %8.3f %8.3f %6d %+6d %8.3f %8.3f" $name $kind $sinks $low $high \
    [llength $chain] $change [expr {$low + $shift}] [expr {$high + $shift}]]
  set before_low [expr {min($before_low, $low)}]
  set before_high [expr {max($before_high, $high)}]
  set after_low [expr {min($after_low, $low + $shift)}]
  set after_high [expr {max($after_high, $high + $shift)}]
  if {$change < 0} {
    foreach buffer [lrange $chain 0 [expr {-$change - 1}]] {
      eco_bypass $buffer
      incr removed
    }
  } elseif {$change > 0} {
    # new delay buffers at the pin, in a chain between its net and the pin
    lassign [$pin getAvgXY] found x y
    set net [$pin getNet]
    set master [[ord::get_db] findMaster $delay_buffer]
    for {set stage 0} {$stage < $change} {incr stage} {
      # names not yet taken, should a later round level again
      set cell_name eco_level_${index}_$stage
      while {[$eco_block findInst $cell_name] ne "NULL" || [$eco_block findNet $cell_name] ne "NULL"} {
        append cell_name _
      }
      set buffer [odb::dbInst_create $eco_block $master $cell_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net_name eco_level_net_${index}_$stage
      while {[$eco_block findNet $net_name] ne "NULL" || [$eco_block findInst $net_name] ne "NULL"} {
        append net_name _
      }
      set net [odb::dbNet_create $eco_block $net_name]
      $net setSigType SIGNAL
      [$buffer findITerm X] connect $net
      lappend eco_new_cells $buffer
      incr added
    }
    set inst [$pin getInst]
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $touched
    set wire [$old getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr index
}
puts $report [format "sinks before: %.3f to %.3f ns, spread %.3f; after, as predicted: %.3f to %.3f ns, spread %.3f" \
  $before_low $before_high [expr {$before_high - $before_low}] $after_low $after_high [expr {$after_high - $after_low}]]
puts $report "delay buffers: $removed taken out, $added put in"
foreach line $lift_lines {
  puts $report $line
}
close $report
puts "eco: clock levels: $removed delay buffers taken out, $added put in (report $eco_level_report)"
