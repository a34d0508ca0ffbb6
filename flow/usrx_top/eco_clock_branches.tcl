# Edits of the top's ninth ECO round (eco9), sourced by the ECO stage on
# the routed and extracted top ahead of its repairs.
#
# On round 8's extraction the far partition's pclk pin (u_part3) came at
# 2.97 ns nominal at the slow corner, and with the partition's own 1.57 to
# 2.17 ns behind it its registers at 4.54 to 5.14 ns, past the insertion
# target of 5.1 ns. Each stop gate's branch climbs 600 um up its channel
# from a trunk net, and the trunk buffer that drives that net drove the
# climb as well: stop_trunk_net_0 carried 0.34 pF against 0.27 on a net
# without a branch, and its stage took 0.47 ns against 0.37.
#
# Each branch that leaves the trunk before its end gets a buffer of its own
# at its foot on the trunk's row. Round 10 (eco_clock_levels.tcl) levels
# the trees again on this round's extraction.
#
# A first version of this round also fed the core_clk trunk from the stop
# gates' first trunk net, to take a load off the port. The port's wire was
# one wire to both trunks' first buffers, so that saved 0.02 ns at the
# stop gates' trunk and cost the top's tree a whole stage (0.24 ns), which
# then set the level of every group; it is left out.

source $::env(FLOW_DIR)/usrx_top/eco_procs.tcl
source $::env(FLOW_DIR)/usrx_top/eco_clock_procs.tcl

set eco_foot_buffer sg13g2_buf_16

proc eco_destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set feet 0
foreach index {0 1 2 3} {
  set branch [$eco_block findInst stop_branch${index}_0]
  if {$branch eq "NULL"} {
    error "eco: no stop_branch${index}_0"
  }
  set tap [[$branch findITerm A] getNet]
  set driver [eco_driver $tap]
  # a tap net whose only buffer load is the branch is the trunk's end
  set trunk_loads 0
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [string match stop_trunk_* [[$iterm getInst] getName]]} {
      incr trunk_loads
    }
  }
  if {!$trunk_loads} {
    puts "eco: stop branch $index at the trunk's end, fed by [[$driver getInst] getName]"
    continue
  }
  # the branch's loads: its first buffer and the diodes up the channel
  lassign [$branch getLocation] branch_x branch_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads [list [$branch findITerm A]]
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal] || ![eco_is_diode [$iterm getInst]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $branch_x) < [ord::microns_to_dbu 50.0] && $y > $driver_y + [ord::microns_to_dbu 100.0]} {
      lappend loads $iterm
    }
  }
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -net [$tap getName] -load_pins $pins -buffer_cell $eco_foot_buffer \
    -location [list [eco_um $branch_x] [eco_um $driver_y]] -buffer_name stop_foot$index -net_name stop_foot_net$index
  # insert_buffer numbers the names that it is given
  set foot [[eco_driver [[$branch findITerm A] getNet]] getInst]
  if {![string match stop_foot* [$foot getName]]} {
    error "eco: [$foot getName] drives stop_branch${index}_0 after insert_buffer"
  }
  lappend eco_new_cells $foot
  eco_destroy_wire $tap
  incr feet
  puts "eco: stop branch $index: [$foot getName] at its foot takes [llength $loads] loads off [$tap getName]"
}

puts "eco: $feet branch buffers"
