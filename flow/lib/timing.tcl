# Constraints and timing reports for the flow's stages

# The flow times the functional mode alone. The scan flip-flops' SCD checks
# carry no condition on SCE, so shift paths get hold repair with scan_en low.
proc read_constraints {} {
  set ::SIGNOFF_MODE func
  # A level's constraints may time a generated clock otherwise when a
  # session holds several corners (see the top's).
  set ::flow_several_corners [expr {[llength $::corners] > 1}]
  read_sdc $::env(FLOW_DIR)/sdc/$::block.sdc
}

# WNS, TNS and failing endpoints of each clock's setup paths, and its
# worst hold slack
proc report_clock_slack {file} {
  set table [open $file w]
  puts $table [format "%-10s %10s %10s %8s %10s" clock wns_ns tns_ns failing hold_ns]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set hold_path [lindex [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] 0]
    set hold -
    if {$hold_path ne ""} {
      set hold [format %.3f [sta::time_sta_ui [$hold_path slack]]]
    }
    if {$worst eq ""} {
      puts $table [format "%-10s %10s %10s %8s %10s" $clock - - - $hold]
      continue
    }
    puts $table [format "%-10s %10.3f %10.3f %8d %10s" $clock [sta::time_sta_ui $worst] \
      [sta::time_sta_ui $total] $failing $hold]
  }
  close $table
}

# Rebuffer cells that repair_timing strung in series deeper than depth,
# each chain taken whole.
proc rebuffer_chains {depth} {
  set upstream {}
  set rebuffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL"} continue
    lappend rebuffers [$inst getName]
    set driver [driver_iterm [$input getNet]]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      dict set upstream [$inst getName] [[$driver getInst] getName]
    }
  }
  set chained {}
  foreach name $rebuffers {
    set chain [list $name]
    while {[dict exists $upstream [lindex $chain end]]} {
      lappend chain [dict get $upstream [lindex $chain end]]
    }
    if {[llength $chain] > $depth} {
      lappend chained {*}$chain
    }
  }
  return [lsort -unique $chained]
}

proc report_worst_paths {file} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_group $clock -path_delay max -group_path_count 2 \
      -fields {slew capacitance fanout} -digits 3 >> $file
  }
}

# insertion and skew of every clock at its registers, one corner at a time
proc report_tree_figures {file} {
  sta::redirect_file_begin $file
  foreach corner $::corners {
    puts "Corner $corner"
    if {[llength $::corners] > 1} {
      report_clock_latency -scenes $corner -digits 3
    } else {
      report_clock_latency -digits 3
    }
  }
  sta::redirect_file_end
}

# Hold repair at SRAM inputs with more margin than elsewhere. The repair
# sessions estimate wires, and an SRAM's hold time at the fast corner is a
# third of a nanosecond: with the flow's margin of 0.1 ns, one SRAM data
# input still missed hold by 8 ps once extracted (run Y, A_DIN[7] of
# u_dec.u_cwbuf_hi). For the repairs in body alone, each SRAM clock pin gets
# the constraints' hold uncertainty plus sram_extra_hold_margin; the
# constraints' own value is restored after.
proc with_sram_hold_margin {body} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::kit_macros} continue
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $::sram_extra_hold_margin}] $pins
  }
  puts "hold: [llength $pins] SRAM clock pins with $::sram_extra_hold_margin ns more hold margin"
  uplevel 1 $body
  if {[llength $pins]} {
    unset_clock_uncertainty -hold $pins
  }
}
