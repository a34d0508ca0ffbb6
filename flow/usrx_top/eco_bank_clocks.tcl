# Edits of the top's thirteenth ECO round (eco13), sourced by the ECO stage
# on the routed and extracted top ahead of its repairs.
#
# Round 10 gives each bank's clock pin a chain of delay buffers from the
# core_clk trunk to the level of the register groups. The trunk that feeds
# the banks hangs below the free registers' own delay chain, which the same
# round lengthens, so the banks come later than the level by that chain's
# added delay: on run AK, 6.15 to 6.55 ns at the slow corner against a
# level of 5.25 ns. A bank's read path (6.77 ns from the clock to the data
# at the slow corner) then misses setup at the registers that take the read
# data, by up to 0.79 ns on round 11's routed wires.
#
# This round measures, on the round's extraction, each bank's worst setup
# slack from its clock pin (the read paths) and into it (address, data and
# controls), and takes out of the bank's own chain, nearest the pin first,
# as many delay buffers as bring the read paths to eco_bank_margin, while
# the paths into the bank keep that margin and the bank stays no earlier
# than eco_bank_floor ns (the latest register group less the 0.8 ns skew
# of the hierarchy, as round 10 predicted it). No timing repair follows.

set eco_bank_margin 0.15
set eco_bank_floor 4.81

source $::env(FLOW_DIR)/usrx_top/eco_clock_procs.tcl

proc eco_bank_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco: no path $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_bank_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    error "eco: no arrival at $pin"
  }
  return $value
}

set bank_insts {}
foreach inst [$block_db getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend bank_insts $inst
  }
}
if {[llength $bank_insts] != 8} {
  error "eco: [llength $bank_insts] banks found, 8 expected"
}
set taken 0
foreach inst $bank_insts {
  set name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  # the bank's own delay chain, nearest the pin first: single-load
  # buffers that round 10 put in (eco_level_*)
  set chain {}
  set net [$clock_pin getNet]
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match eco_level_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    puts "eco: bank $name has no delay chain of its own"
    continue
  }
  # one buffer's delay, as the chain stands
  set first [lindex $chain end]
  set last [lindex $chain 0]
  set step [expr {([eco_bank_arrival [$last getName]/X] - [eco_bank_arrival [$first getName]/A]) / [llength $chain]}]
  set arrival [eco_bank_arrival $name/A_CLK]
  set read [eco_bank_slack -from [get_cells $name]]
  set write [eco_bank_slack -to [get_cells $name]]
  set count 0
  if {$read < $eco_bank_margin} {
    set count [expr {int(ceil(($eco_bank_margin - $read) / $step))}]
  }
  set by_write [expr {int(floor(($write - $eco_bank_margin) / $step))}]
  set by_floor [expr {int(floor(($arrival - $eco_bank_floor) / $step))}]
  set count [expr {max(0, min($count, $by_write, $by_floor, [llength $chain]))}]
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    eco_bypass $buffer
  }
  incr taken $count
  puts [format "eco: bank %s clock %.3f ns, chain %d of %.3f ns, read slack %+.3f, write slack %+.3f: %d taken out, predicted clock %.3f, read %+.3f, write %+.3f" \
    $name $arrival [llength $chain] $step $read $write $count \
    [expr {$arrival - $count * $step}] [expr {$read + $count * $step}] [expr {$write - $count * $step}]]
}
puts "eco: bank clocks: $taken delay buffers taken out"
