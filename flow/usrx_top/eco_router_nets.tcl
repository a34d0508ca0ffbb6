# Edits of the top's eleventh ECO round (eco11), sourced by the ECO stage
# on the routed and extracted top ahead of its repairs.
#
# Run AJ's route stage left two signal nets that climb past the east pair
# of banks (u_bank3 and u_bank5, stacked 383 um tall) on Metal4 across the
# SRAMs, whose supply pins run upright on Metal4 there: 167 shorts and
# spacing violations that every later round kept, since a round routes
# only the nets of the cells that it changes. The global router counts
# free Metal4 tracks over an SRAM, so these nets are taken off their wires
# and routed again with no Metal4 capacity over the banks, which sends
# them round the stack.

# signal nets named by the source round's router violations
set router_report $out/${source}_drc.rpt
if {![file exists $router_report]} {
  error "eco: no router report $router_report"
}
set report_file [open $router_report]
set router_nets {}
while {[gets $report_file line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
    if {[lsearch -exact $router_nets $name] < 0} {
      lappend router_nets $name
    }
  }
}
close $report_file

set router_wires 0
foreach name $router_nets {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    error "eco: router report names net $name, which the database lacks"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr router_wires
  }
}
puts "eco: [llength $router_nets] nets in the router's violations, $router_wires signal nets taken off their wires"

# no Metal4 over the banks for the global router
set dbu [$block_db getDbUnitsPerMicron]
foreach inst [$block_db getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
    -layer Metal4 -adjustment 1.0
}
