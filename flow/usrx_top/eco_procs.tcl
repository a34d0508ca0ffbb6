# Procedures of the top's ECO edits (eco_edits.tcl, eco_slow_stages.tcl):
# the partitions' scan outputs laid along the edge gaps, violators read
# from the timer's reports, drivers resized or buffered, and a buffer over
# the fanout limit split in two. Each edit adds the cells that it makes or
# changes to eco_new_cells.

set eco_block [ord::get_db_block]
set eco_new_cells {}
# the buffer put beside a driver over a limit, and the size that a buffer
# over a bound becomes
set eco_fix_buffer sg13g2_buf_8
set eco_upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}

proc eco_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# the single non-diode load of a net, or an error
proc eco_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [eco_is_diode [$iterm getInst]]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    error "eco: net [$net getName] has [llength $loads] loads and [llength [$net getBTerms]] ports"
  }
  return [lindex $loads 0]
}

# A buffer that the timing repair put on a net to drive only antenna
# diodes: the buffer is taken out and its diodes joined to the net, so that
# the net's loads are the chain's again. Returns the number taken out.
proc eco_join_diode_branches {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_is_diode $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set out [eco_output_net $inst]
    if {[llength [$out getBTerms]] != 0} continue
    set diodes {}
    set other 0
    foreach load [$out getITerms] {
      if {[$load isOutputSignal]} continue
      if {[eco_is_diode [$load getInst]]} {
        lappend diodes $load
      } else {
        incr other
      }
    }
    if {$other != 0 || [llength $diodes] == 0} continue
    foreach load $diodes {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  return $removed
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives nothing"
}

# points along the route from (x0 y0) through the corners to the end, every
# step um from the start, the end excluded
proc eco_points {corners step} {
  set points {}
  set travelled 0.0
  set next 0.0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $travelled + $length - 1e-6} {
      set f [expr {($next - $travelled) / $length}]
      lappend points [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  # none within half a step of the end, where the port's buffer stands
  while {[llength $points] > 2} {
    lassign [lrange $points end-1 end] x y
    lassign [lrange $corners end-1 end] xe ye
    if {abs($xe - $x) + abs($ye - $y) >= $step / 2} break
    set points [lrange $points 0 end-2]
  }
  return $points
}

proc eco_reroute_scan_out {part chain} {
  global eco_block eco_scan_buffer eco_scan_step eco_new_cells channel edge_gap top_core_margin_x
  set inst [$eco_block findInst u_part$part]
  set pin [$inst findITerm scan_out\[$chain\]]
  set bit [expr {4 * $part + $chain}]
  # the buffers between the partition pin and the port's buffer
  set buffers {}
  set diodes {}
  set net [$pin getNet]
  set joined 0
  while 1 {
    incr joined [eco_join_diode_branches $net]
    foreach iterm [$net getITerms] {
      if {[eco_is_diode [$iterm getInst]]} {
        lappend diodes [$iterm getInst]
      }
    }
    set load [eco_single_load $net]
    set cell [$load getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      error "eco: scan_out\[$bit\] reaches [$cell getName], not a buffer"
    }
    set out [eco_output_net $cell]
    if {[llength [$out getBTerms]] == 1} {
      if {[[lindex [$out getBTerms] 0] getName] ne "scan_out\[$bit\]"} {
        error "eco: u_part$part/scan_out\[$chain\] reaches port [[lindex [$out getBTerms] 0] getName]"
      }
      set port_buffer $cell
      break
    }
    lappend buffers [$cell getName]
    set net $out
    if {[llength $buffers] > 100} {
      error "eco: scan_out\[$bit\] has no port buffer"
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set net [$pin getNet]
  if {[[eco_single_load $net] getInst] ne $port_buffer} {
    error "eco: scan_out\[$bit\] does not reach its port's buffer once unbuffered"
  }

  # from the top of the partition's channel along the north gap and down
  # the west gap to the port's buffer
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set pin_x [eco_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set west [eco_um [$box xMin]]
  set east [eco_um [$box xMax]]
  set half [expr {$channel / 2}]
  set x_channel [expr {abs($pin_x - $east) < abs($pin_x - $west) ? $east + $half : $west - $half}]
  set die [$eco_block getDieArea]
  set y_gap [expr {[eco_um [$die yMax]] - $edge_gap / 2}]
  set x_gap [expr {($top_core_margin_x + $edge_gap) / 2}]
  set port_y [eco_um [[$port_buffer getBBox] yMin]]
  set pin_y [eco_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set corners [list $x_channel $pin_y $x_channel $y_gap $x_gap $y_gap $x_gap $port_y]
  set points [eco_points $corners $eco_scan_step]

  # repeaters from the port's end back to the partition: each one takes
  # the loads of the driver's net
  set count 0
  set first ""
  for {set i [expr {[llength $points] - 2}]} {$i >= 0} {incr i -2} {
    lassign [lrange $points $i [expr {$i + 1}]] x y
    set net [$pin getNet]
    set name eco_scan_out_${bit}_[expr {$i / 2}]
    insert_buffer -net [$net getName] -buffer_cell $eco_scan_buffer -location [list $x $y] \
      -buffer_name $name -net_name ${name}_in
    set first [[eco_single_load [$pin getNet]] getInst]
    lappend eco_new_cells $first
    incr count
  }
  # the antenna diodes of the partition's output move beside the gate that
  # it now drives
  set first_location [$first getLocation]
  foreach diode $diodes {
    foreach iterm [$diode getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
        $iterm connect [$pin getNet]
      }
    }
    $diode setLocation {*}$first_location
    $diode setPlacementStatus PLACED
  }
  puts [format "eco: scan_out\[%d\] %d buffers removed, %d diode buffers removed, %d repeaters over %.0f um, %d diodes moved" \
    $bit [llength $buffers] $joined $count \
    [expr {abs($x_channel - $x_gap) + abs($y_gap - $port_y) + abs($y_gap - $pin_y)}] \
    [llength $diodes]]
}

# violating pins of one check, as the report lists them
proc eco_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+(?:\s+[-0-9.]+)?\s*\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed $check line '$line'"
    }
  }
  return $pins
}

proc eco_net_of {name} {
  global eco_block
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$eco_block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no port $name"
    }
    return [$bterm getNet]
  }
  # the database escapes brackets in instance names; the timer's names
  # are plain
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $name"
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Slew and capacitance: each violating net's driver once
proc eco_fix_limits {} {
  global eco_block eco_upsize eco_fix_buffer eco_new_cells
  set nets {}
  foreach check {max_slew max_capacitance} {
    foreach pin [eco_violators $check] {
      set net [eco_net_of $pin]
      if {$net eq "NULL"} {
        error "eco: $pin has no net"
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  set resized 0
  set buffered 0
  foreach net $nets {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      # a net driven by an input port: a buffer beside the port
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set location [list [eco_um [$box xMin]] [eco_um [$box yMin]]]
      set name [$bterm getName]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $eco_upsize $master] && ![$inst isBlock]} {
        replace_cell [$inst getName] [dict get $eco_upsize $master]
        lappend eco_new_cells $inst
        incr resized
        continue
      }
      set location [list [eco_um [lindex [$inst getLocation] 0]] [eco_um [lindex [$inst getLocation] 1]]]
      if {[$inst isBlock]} {
        set box [$driver getBBox]
        set location [list [eco_um [$box xMin]] [eco_um [$box yMin]]]
      }
      set name [$inst getName]
    }
    set before [llength [$eco_block getInsts]]
    insert_buffer -net [$net getName] -buffer_cell $eco_fix_buffer -location $location \
      -buffer_name eco_limit_buffer -net_name eco_limit_net
    if {[llength [$eco_block getInsts]] != $before + 1} {
      error "eco: no buffer inserted after $name"
    }
    # the buffer now drives the violating net
    lappend eco_new_cells [[eco_driver $net] getInst]
    incr buffered
  }
  puts "eco: limits: [llength $nets] nets, $resized drivers resized, $buffered buffers inserted"
}

# Fanout: a clock buffer over the limit gets a twin on the same input net
# with the half of the loads farther east.
proc eco_split_fanout {} {
  global eco_block eco_split_buffer_suffix eco_new_cells
  set split 0
  foreach pin [eco_violators max_fanout] {
    set net [eco_net_of $pin]
    set driver [eco_driver $net]
    if {$driver eq ""} {
      error "eco: fanout at $pin has no driving cell"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      error "eco: fanout at $pin is driven by [$master getName], not a buffer"
    }
    set input [$inst findITerm A]
    set twin [odb::dbInst_create $eco_block $master [$inst getName]$eco_split_buffer_suffix]
    [$twin findITerm A] connect [$input getNet]
    set twin_net [odb::dbNet_create $eco_block [$net getName]$eco_split_buffer_suffix]
    $twin_net setSigType [$net getSigType]
    [$twin findITerm X] connect $twin_net
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2 + [llength $loads] % 2}] end]
    foreach pair $moved {
      set iterm [lindex $pair 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus PLACED
    lappend eco_new_cells $twin
    if {[llength [$net getITerms]] - 1 > 8 || [llength [$twin_net getITerms]] - 1 > 8} {
      error "eco: split of [$inst getName] still over the limit"
    }
    puts "eco: [$inst getName] split, [llength $moved] of [llength $loads] loads to [$twin getName]"
    incr split
  }
  puts "eco: fanout: $split buffers split"
}

