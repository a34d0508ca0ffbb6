# Edits of the top's fourth ECO round (eco4), and of its twelfth (eco12) with
# lower bounds, sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# The third round's antenna repair rerouted nets around its diodes, and the
# final stage of run AG read core_clk setup at -0.338 ns on 70 endpoints,
# from u_clkrst.seq_state[11] through a sg13g2_nor2_2 whose net had grown
# to 0.215 pF (1.38 ns of slew, 1.09 ns of delay, and 1.30 ns in the
# sg13g2_nand3_1 after it). repair_timing had already failed to buffer
# that driver in run AF's rounds (RSZ-0075, makeBufferedNet failed). This
# round reads the worst path to every failing setup endpoint on the
# extraction and mends each stage whose output slew exceeds
# eco_slow_slew with a load over eco_slow_load: a buffer becomes a larger
# one, any other driver gets a buffer beside it that takes its net.
#
# The round then mends the slew and capacitance violators on the
# extraction as the third round did (eco_fix_limits), and the stage's own
# repair_design stays off: it counts the antenna diodes as loads, and on
# this round's first launch it found 67 fanout violations on nets that
# the third round's antenna repair had given diodes, and put 119 buffers
# between their drivers and the diodes. Sign-off counts no diode
# towards fanout.

# A later round may set its own bounds (ECO_SETTINGS).
foreach {name value} {eco_slow_slew 0.8 eco_slow_load 0.08 eco_slow_buffer sg13g2_buf_8} {
  if {![info exists $name]} {
    set $name $value
  }
}

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl

# driver pins on the worst path to each failing setup endpoint whose
# output slew and load pass the bounds, as report_checks lists them
# (fanout, capacitance, slew, delay, time, edge, pin, cell)
proc eco_slow_drivers {} {
  global eco_slow_slew eco_slow_load
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 4 -format full
  set text [sta::redirect_string_end]
  set drivers {}
  set paths 0
  foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line]} {
      incr paths
    }
    if {![regexp {^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} \
        $line -> fanout load slew delay time pin cell]} continue
    if {$slew <= $eco_slow_slew || $load <= $eco_slow_load} continue
    if {[lsearch -exact $drivers $pin] < 0} {
      lappend drivers $pin
    }
  }
  if {$paths == 0 && [regexp {VIOLATED} $text]} {
    error "eco: no path read from the setup report"
  }
  puts "eco: $paths failing setup paths, [llength $drivers] slow stages on them: $drivers"
  return $drivers
}

proc eco_mend_slow_stage {name} {
  global eco_slow_buffer eco_upsize eco_new_cells
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $eco_upsize $master]} {
    replace_cell [get_full_name [get_cells -of_objects [get_pins $name]]] [dict get $eco_upsize $master]
    lappend eco_new_cells $inst
    return resized
  }
  set net [$iterm getNet]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  if {[$inst isBlock]} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  insert_buffer -net [$net getName] -buffer_cell $eco_slow_buffer \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name eco_slow_buffer -net_name eco_slow_net
  # the buffer now drives the net
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      lappend eco_new_cells [$load getInst]
    }
  }
  return buffered
}

set eco_slow_counts [dict create resized 0 buffered 0]
foreach name [eco_slow_drivers] {
  dict incr eco_slow_counts [eco_mend_slow_stage $name]
}
puts "eco: slow stages: [dict get $eco_slow_counts resized] drivers resized,\
  [dict get $eco_slow_counts buffered] buffers inserted"
eco_fix_limits
set eco_design 0
