# Flat timing of usrx_top with its four partitions, one mode and one corner

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set results [open $::env(FLAT_RESULTS) w]
proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}
set start [clock seconds]
proc stage {name} {
  result stage $name [expr {[clock seconds] - $::start}]
}

# kit Liberty of the corner; the SRAMs' fast view is at -55 C
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view sram_view
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_$sram_view.lib
}

# both levels' netlists, linked flat
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes usrx_top
set partitions {}
foreach cell [get_cells u_part*] {
  if {[get_property $cell ref_name] eq "usrx_part"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
result partitions {*}$partitions
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "expected u_part0 to u_part3 as usrx_part, found: $partitions"
}

# Sign-off may write a SPEF with | as its divider when the layout's names
# hold slashes, so the reader takes the divider from the file.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# The top's SPEF goes first. A net that enters a partition is stitched at
# the partition's pin into the top's network, and reading the top's SPEF
# again would replace that network and drop the partition's part. The SDC
# sets its loads before it asks for any arrival, so one read serves.
set spef [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$spef} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_parasitics $::env(FLAT_PART_SPEF) -path $partition
  }
}

# constraints of the top, with clocks propagated once trees exist
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$::env(FLAT_IDEAL) ? 0 : 1}]
read_sdc $::env(FLAT_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The exceptions that flat timing needs beyond the top's constraints (the
# receive FIFO crossings and the soft reset bounds), as in the hand-off
read_sdc $::env(FLAT_EXCEPTIONS)

stage loaded

# Annotation. Drivers with no load (unused inputs, open SRAM outputs) are
# never extracted, so only those that drive a pin count. The report lists
# each driver with one leading space and a partly annotated driver's
# missing loads under it with two.
proc drives_a_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
      break
    }
  }
  $edges finish
  return $loaded
}
if {$spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood: [string range $text 0 400]"
  }
  set loaded 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[drives_a_pin $name] && [incr loaded] <= 20} {
      result unannotated_net $name
    }
  }
  result annotation $unannotated $partial $loaded
} else {
  result annotation none
}

stage annotated

# slack per path group: worst, total and count of failing endpoints
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
    if {![llength $worst]} continue
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0.0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    result slack $check [format "%.4f %.4f %d" $wns $tns $failing] $group
  }
}

stage slack

# Slew and capacitance limits, flat. Each level's sign-off sees a
# partition's pin with the driver that the level's constraints assume,
# while here the partition on the other side drives it.
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
set kind ""
set flagged 0
set found [dict create slew {} capacitance {}]
foreach line [split $text \n] {
  if {[regexp {^max slew} $line]} {
    set kind slew
  } elseif {[regexp {^max capacitance} $line]} {
    set kind capacitance
  } elseif {[string match *VIOLATED* $line]} {
    incr flagged
    if {$kind eq "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      error "limit report not understood: $line"
    }
    set pins [dict get $found $kind]
    if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
      dict set pins $pin $slack
    }
    dict set found $kind $pins
  }
}
foreach kind {slew capacitance} {
  set pins [dict get $found $kind]
  set worst_pin -
  set worst 0.0
  dict for {pin slack} $pins {
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  result limit $kind [dict size $pins] [format "%.4f" $worst] $worst_pin
}
stage limits

# Clock arrival at every register and SRAM clock pin, from the clock's own
# paths alone. A register behind a clock gate also sees the enable's data
# arrival, and an ideal clock keeps the delays it does not use, so neither
# the pin's arrival nor report_clock_latency serves. Each pin's latency is
# taken midway between its early and late arrival, as sign-off takes it, so
# that the 5% derates do not show as skew.
proc clock_arrivals {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    if {$kind eq "ideal"} {
      set time 0.0
    } else {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    }
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set late [clock_arrivals $vertex max]
  set early [clock_arrivals $vertex min]
  if {[dict size $late] != 1 || [dict keys $late] ne [dict keys $early]} {
    result clock_pin_clocks $name [dict keys $late]
    continue
  }
  set clock [dict keys $late]
  set latency [expr {1e9 * ([dict get $early $clock] + [dict get $late $clock]) / 2.0}]
  set kind [expr {$cell_name in $sram_cells ? "sram" : "register"}]
  set level top
  regexp {^(u_part\d)/} $name -> level
  set key [list $clock $level $kind]
  if {![info exists count($key)]} {
    set count($key) 0
    set sum($key) 0.0
    set least($key) [list $latency $name]
    set most($key) [list $latency $name]
  }
  incr count($key)
  set sum($key) [expr {$sum($key) + $latency}]
  if {$latency < [lindex $least($key) 0]} {
    set least($key) [list $latency $name]
  }
  if {$latency > [lindex $most($key) 0]} {
    set most($key) [list $latency $name]
  }
}
stage clocks
foreach key [lsort [array names count]] {
  result sinks {*}$key $count($key) [format "%.4f %.4f %.4f" [lindex $least($key) 0] \
    [expr {$sum($key) / $count($key)}] [lindex $most($key) 0]] \
    [lindex $least($key) 1] [lindex $most($key) 1]
}

result end
close $results
