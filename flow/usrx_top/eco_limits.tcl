# Edits of the top's sixth ECO round (eco6), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# The fifth round routed the nets that repair_design had made on the scan
# enable tree in the third round; sign-off then read 12 pins of one of
# them over the slew limit (3.289 ns against 2.507 at the slow corner)
# and one pin on it over the antenna ratio (place53882/A, a sg13g2_buf_1,
# 477.89 against 200, with three diodes on the net). This round mends the
# slew and capacitance violators on the extraction (eco_fix_limits: a
# buffer becomes a larger one, any other driver gets a buffer beside it)
# and gives each buffer whose input breaks an antenna rule on the routed
# wires the next size up, whose larger gate lowers the ratio.


source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl

# buffers whose input pin breaks an antenna rule, as check_antennas
# reports them (a "Pin:" line, then its layers, one of them VIOLATED)
proc eco_antenna_buffers {report} {
  global eco_upsize
  check_antennas -report_file $report
  set file [open $report]
  set pin ""
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin [list $name $master]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $found $pin] < 0} {
      lappend found $pin
    }
  }
  close $file
  set buffers {}
  foreach pin $found {
    lassign $pin name master
    if {![dict exists $eco_upsize $master]} {
      puts "eco: antenna at $name ($master) left to the repair"
      continue
    }
    lappend buffers [list [string range $name 0 [expr {[string last / $name] - 1}]] $master]
  }
  return $buffers
}

eco_fix_limits
set resized 0
foreach pair [eco_antenna_buffers $out/${target}_antenna_before.rpt] {
  lassign $pair name master
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  # a driver that eco_fix_limits has resized already keeps its new size
  if {[[$inst getMaster] getName] ne $master} continue
  replace_cell $name [dict get $eco_upsize $master]
  lappend eco_new_cells $inst
  incr resized
}
puts "eco: antennas: $resized input buffers resized"
