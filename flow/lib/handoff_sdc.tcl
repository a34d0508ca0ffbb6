# Constraints of one level, mode and corner for the hand-off, read on the
# final layout and written with every port delay as a number
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
set out $::env(BLOCK_DIR)
set corner $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
set target $::env(HANDOFF_SDC)
set sdc $::env(FLOW_DIR)/sdc/$block.sdc

# layout and parasitics
# HANDOFF_SOURCE names an earlier stage's database for a trial of this
# script; with no HANDOFF_SPEF its wires are estimated from placement.
set source final
if {[info exists ::env(HANDOFF_SOURCE)] && $::env(HANDOFF_SOURCE) ne ""} {
  set source $::env(HANDOFF_SOURCE)
}
read_db $out/$source.odb
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
if {$spef ne ""} {
  # a name with a slash makes the hand-off's SPEF use | as its divider
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} elseif {$source ne "final"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  error "handoff_sdc: the final layout needs its parasitics (HANDOFF_SPEF)"
}

# the level's own constraints, in the mode, with the trees built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "handoff_sdc: $sdc: $message"
}
if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $text line]} {
  error "handoff_sdc: $sdc: $line"
}
set raw $::env(HANDOFF_WORK)/[file tail $target].raw
write_sdc -no_timestamp -digits 4 $raw

# arrivals everywhere, for the reference pins' latencies
sta::worst_slack_cmd max

# Latency of the clock's rising edge at a register's clock pin, early (min)
# or late (max), as a -reference_pin delay counts it at this corner.
proc pin_latency {name clock side} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "handoff_sdc: reference pin $name not found"
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock mark]} continue
    if {$path_clock ne $clock} continue
    if {$mark ne "^"} {
      $paths finish
      error "handoff_sdc: $name takes $clock inverted"
    }
    lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
  }
  $paths finish
  if {![llength $found]} {
    error "handoff_sdc: no propagated $clock at $name"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# Port delays. A -reference_pin delay counts from the clock's arrival at
# the pin, early for -min and late for -max at inputs and outputs alike, so
# an input delay gains that latency and an output delay loses it. A delay
# for both sides is split in two.
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -rise| -fall)?)((?: -min| -max)?) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set source_file [open $raw]
set lines [split [read -nonewline $source_file] \n]
close $source_file
set written {}
set converted 0
foreach line $lines {
  if {![string match *-reference_pin* $line]} {
    lappend written $line
    continue
  }
  if {![regexp $pattern $line -> command delay clock edge side pin ports]} {
    error "handoff_sdc: port delay not understood: $line"
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set sides [expr {$side eq "" ? {min max} : [string range $side 2 end]}]
  foreach side $sides {
    set value [expr {$delay + $sign * [pin_latency $pin $clock $side]}]
    lappend written [format "%s %.4f -clock \[get_clocks {%s}\]%s -%s -add_delay %s" \
      $command $value $clock $edge $side $ports]
  }
  incr converted
}

# header, then the constraints as written
set corner_name [lindex [dict get $corner_names $corner] 0]
set file [open $target w]
puts $file "# $block constraints in mode $mode at the $corner corner ($corner_name)"
puts $file "#"
puts $file "# Read from the project's own constraints ([file tail $sdc]) on the $source layout with"
puts $file "# its parasitics at this corner, clocks propagated. The project's port"
puts $file "# delays count from the clock's mean arrival at the registers, and here"
puts $file "# each carries that arrival at this corner as a number, so the file serves"
puts $file "# this corner alone. The reasons for the exceptions are written beside"
puts $file "# them in the project's constraints."
puts $file [join $written \n]
close $file
file delete $raw
puts "handoff_sdc: $target, $converted port delays with their reference pin's latency"
