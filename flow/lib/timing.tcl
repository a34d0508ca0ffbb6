# Constraints and timing reports for the flow's stages

# The flow times the functional mode alone. The scan flip-flops' SCD checks
# carry no condition on SCE, so shift paths get hold repair with scan_en low.
proc read_constraints {} {
  set ::SIGNOFF_MODE func
  read_sdc $::env(FLOW_DIR)/sdc/$::block.sdc
}

# WNS and TNS of each clock's setup paths, and the worst paths as text.
proc report_clock_slack {file} {
  set table [open $file w]
  puts $table [format "%-10s %10s %10s %8s" clock wns_ns tns_ns failing]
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
    if {$worst eq ""} {
      puts $table [format "%-10s %10s %10s %8s" $clock - - -]
      continue
    }
    puts $table [format "%-10s %10.3f %10.3f %8d" $clock [sta::time_sta_ui $worst] \
      [sta::time_sta_ui $total] $failing]
  }
  close $table
}

proc report_worst_paths {file} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_group $clock -path_delay max -group_path_count 2 \
      -fields {slew capacitance fanout} -digits 3 >> $file
  }
}
