# Edits of the partition's ECO stage, sourced on the routed and extracted
# partition ahead of its repairs: delay buffers out of pclk's latest branch
#
# The tree builder balances pclk's branches with delay buffers on placement
# estimates. On run AK's routed partition five of them stood between the
# root and the scheduler's clock gates, whose registers came at up to
# 2.652 ns, 0.851 ns after the earliest, where flat timing allows 0.8 ns
# over the whole hierarchy. We take delay buffers out of the branch of the
# latest sink, the one nearest the root first, as long as no sink below
# the buffer comes earlier than the clock's earliest sink did, and stop
# when the latest sink's branch has none left that can go.
source $::env(FLOW_DIR)/lib/eco_clock.tcl

# Slew, capacitance and setup are repaired on the extraction too, after
# these edits: sign-off of run AK's partition found one register output at
# 306.5 fF against 300 at the slow corner, and the edits bring the
# scheduler's registers up to 0.3 ns earlier.
set eco_design 1
set eco_setup 1
set eco_setup_margin 0.1
# a buffer that these repairs place sees a bare net, as at the top
set eco_dont_use {sg13g2_buf_1}

set level_clock pclk
set level_fanout 8
set level_report $out/${target}_clock_levels.txt

proc level_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    error "eco: no arrival at $pin"
  }
  return $value
}

# sinks of the clock with the buffers above each, walked from the port
set sinks [dict create]
set below [dict create]
set port [$block_db findBTerm $level_clock]
if {$port eq "NULL"} {
  error "eco: no port $level_clock"
}
set stack [list [list [$port getNet] {}]]
while {[llength $stack]} {
  set stack [lassign $stack entry]
  lassign $entry net above
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || ([$master isSequential] && $pin eq "CLK" && [$inst findITerm GCLK] eq "NULL")} {
      set name "[$inst getName]/$pin"
      dict set sinks $name [level_arrival $name]
      foreach buffer $above {
        dict lappend below $buffer $name
      }
      continue
    }
    # buffers and clock gates carry the clock on; other cells end the walk
    set buffer [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" && ![$master isSequential]}]
    set output [expr {$buffer ? "X" : "GCLK"}]
    set outterm [$inst findITerm $output]
    if {$outterm eq "NULL" || [$outterm getNet] eq "NULL"} continue
    set next $above
    if {$buffer} {
      lappend next [$inst getName]
    }
    lappend stack [list [$outterm getNet] $next]
  }
}
if {[dict size $sinks] < 1000} {
  error "eco: only [dict size $sinks] sinks of $level_clock found"
}

proc level_range {sinks} {
  set values [lsort -real [dict values $sinks]]
  return [list [lindex $values 0] [lindex $values end]]
}
lassign [level_range $sinks] earliest latest
set level_before [list $earliest $latest]

# the buffers above each sink, root first
set above_sink [dict create]
dict for {buffer names} $below {
  foreach name $names {
    dict lappend above_sink $name $buffer
  }
}

# Plan on the extraction, then edit: each buffer taken out moves every
# sink below it earlier by its own delay, and its loads onto its input net.
proc level_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set loads [dict create]
set joins [dict create]
set removed {}
while {1} {
  set latest_sink ""
  set latest_value -1e9
  dict for {name value} $sinks {
    if {$value > $latest_value} {
      set latest_sink $name
      set latest_value $value
    }
  }
  set candidates {}
  foreach buffer [dict get $above_sink $latest_sink] {
    if {[string match delaybuf_* $buffer] && $buffer ni $removed} {
      lappend candidates [list [llength [dict get $below $buffer]] $buffer]
    }
  }
  set chosen ""
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    set buffer [lindex $candidate 1]
    set inst [$block_db findInst $buffer]
    # the net that the buffer's input stands on once the buffers above it are out
    set input [[[$inst findITerm A] getNet] getName]
    while {[dict exists $joins $input]} {
      set input [dict get $joins $input]
    }
    set output [[[$inst findITerm X] getNet] getName]
    foreach net [list $input $output] {
      if {![dict exists $loads $net]} {
        dict set loads $net [level_loads [$block_db findNet $net]]
      }
    }
    if {[dict get $loads $input] - 1 + [dict get $loads $output] > $level_fanout} continue
    set delay [expr {[level_arrival $buffer/X] - [level_arrival $buffer/A]}]
    set lowest 1e9
    foreach name [dict get $below $buffer] {
      set lowest [expr {min($lowest, [dict get $sinks $name])}]
    }
    if {$lowest - $delay < $earliest} continue
    set chosen $buffer
    break
  }
  if {$chosen eq ""} break
  lappend removed $chosen
  dict set loads $input [expr {[dict get $loads $input] - 1 + [dict get $loads $output]}]
  dict set joins $output $input
  foreach name [dict get $below $chosen] {
    dict set sinks $name [expr {[dict get $sinks $name] - $delay}]
  }
}

foreach buffer $removed {
  eco_bypass [$block_db findInst $buffer]
}

set report [open $level_report w]
puts $report [format "%s sinks: %d; before %.3f to %.3f ns; after, as predicted: %.3f to %.3f ns" \
  $level_clock [dict size $sinks] {*}$level_before {*}[level_range $sinks]]
puts $report "delay buffers taken out: [llength $removed]"
foreach buffer $removed {
  puts $report "  $buffer"
}
close $report
puts "eco: $level_clock levels: [llength $removed] delay buffers taken out (report $level_report)"
