# Placement stage: global placement, scan chains, repair and placed timing
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(BLOCK_DIR)

read_db $out/pdn.odb

# level's own steps around global placement, such as a region for the
# top's cells
if {[file exists $::env(FLOW_DIR)/$block/place.tcl]} {
  source $::env(FLOW_DIR)/$block/place.tcl
}
source $platform/setRC.tcl
read_constraints_strictly
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Case analysis makes scan_en a constant, which buffer_ports and
# repair_design leave alone. It is lifted until repair_design has run, so
# that its ten thousand loads get a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]

# port buffers, then global placement
buffer_ports

# Synthesis removes the feedthroughs' buffers, which leaves each a bare net
# from port to port that buffer_ports does not touch. Each gets a buffer
# again, so that no port meets another without one.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set feedthroughs 0
foreach net [[ord::get_db_block] getNets] {
  set bterms [$net getBTerms]
  if {[llength [$net getITerms]] || [llength $bterms] < 2} continue
  set inputs {}
  foreach bterm $bterms {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $bterm
    }
  }
  if {[llength $inputs] != 1} continue
  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master feedthrough_buffer_$feedthroughs]
  set output_net [odb::dbNet_create [ord::get_db_block] feedthrough_net_$feedthroughs]
  foreach bterm $bterms {
    if {$bterm ne [lindex $inputs 0]} {
      $bterm disconnect
      $bterm connect $output_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  incr feedthroughs
}
puts "place: $feedthroughs feedthrough buffers"

# An SRAM output may drive 64 fF, which its long read nets exceeded once
# extracted (run U). Each output drives one buffer, placed at its pin.
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master sram_buffer_$sram_buffers]
    set pin_net [odb::dbNet_create [ord::get_db_block] sram_net_$sram_buffers]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Setup repair took some of these buffers out again, and two outputs
    # drove 72.4 and 65.8 fF once extracted (run Z), so repair leaves the
    # pin's net alone, and the buffer too once placed (return_sram_buffers).
    $pin_net setDoNotTouch 1
    incr sram_buffers
  }
}
puts "place: $sram_buffers SRAM output buffers"

if {[llength [info procs before_global_placement]]} {
  before_global_placement
}
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
if {[llength [info procs after_global_placement]]} {
  after_global_placement
}

# Global placement moves the SRAM buffers like any cell, and two SRAM
# outputs still drove 70.0 and 67.8 fF once extracted (run Y). They go back
# to their pins here, and repair leaves them there. (Held FIRM, they broke
# the later stages' padding check where they abut.)
proc return_sram_buffers {} {
  # global_connect passes over dont_touch cells, so the buffers' supply
  # pins are joined first.
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_buffer_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [$iterm getAvgXY] found x y
        $inst setLocation $x $y
      }
    }
    # Timing-driven global placement stopped on a dont_touch buffer
    # (RSZ-3006), so the buffer is made so only here.
    $inst setDoNotTouch 1
  }
}
return_sram_buffers

# chains follow the placement
stitch_chains $scan_chains $scan_stripe_height

# level's own steps ahead of repair, such as the top's repeaters round the
# partitions
if {[llength [info procs before_repair]]} {
  before_repair
}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
report_clock_slack $out/place_slack_unrepaired.txt

# setup repair
# On this kit setup reads about 0.6 ns worse at global route than at
# placement, so repair aims that far past zero.
repair_timing -setup -setup_margin $setup_margin

# repair_timing can string long series of rebuffer cells along a side path
# and then fail on it. Such chains are taken out and their paths sized.
set chained [rebuffer_chains $max_rebuffer_depth]
puts "repair: [llength $chained] rebuffer cells in chains of more than $max_rebuffer_depth"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}

# legal rows
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# placed timing
estimate_parasitics -placement
report_clock_slack $out/place_slack.txt
file delete -force $out/place_paths.txt
report_worst_paths $out/place_paths.txt
report_design_area

# conditions that stop the flow
check_endpoints
check_macros
check_supplies

write_db $out/place.odb
