# ECO stage: hold at the fast corner on the routed level's own extraction
#
# The route stage repairs hold on global-route estimates. On run Z's routed
# partition sign-off still found one scan input 3 ps short at the fast
# corner, where the route stage had seen more than its 0.1 ns margin; the
# same path read 0.00 ns here on the extracted wires (runs/run_z.rst). This
# stage extracts the routed database, repairs hold against that extraction
# with both corners loaded, legalizes only the new and resized cells,
# reroutes only their nets, and writes eco.odb for the final stage. A level
# whose setup.tcl sets eco_hold to 0 passes its routed database through.
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set out $::env(BLOCK_DIR)

# A second round (ECO_SOURCE=eco, ECO_TARGET=eco2) starts from the first
# round's routed database.
set source route
set target eco
if {[info exists ::env(ECO_SOURCE)]} {
  set source $::env(ECO_SOURCE)
  set target $::env(ECO_TARGET)
}
read_db $out/$source.odb
if {![info exists eco_hold] || !$eco_hold} {
  puts "eco: none for $block"
  write_db $out/$target.odb
  exit
}

source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints_strictly
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# A level whose rows were legalized without padding (the top) sets
# eco_padding to 0; with the default site each side, the legalizer inside
# hold repair moves every cell that stands closer and the padding check
# fails on the cells that the ECO locks.
foreach {name value} {eco_padding 1 eco_droute_iterations 24 eco_antennas 1 eco_design 0 eco_setup 0
    eco_setup_margin 0.0 eco_hold_repair 1} {
  if {![info exists $name]} {
    set $name $value
  }
}
# a round's own settings (ECO_SETTINGS, names and values) over the level's
foreach {name value} [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : {}}] {
  set $name $value
}
set_placement_padding -global -left $eco_padding -right $eco_padding
# Sign-off scales the extraction's wire capacitance by corner, so repairs
# here read it the same way unless the level names its own scale. Run AL's
# partition read +0.262 ns of setup on the nominal wires and sign-off
# -0.128 ns on the same layout.
if {![info exists extraction_cap_scale]} {
  set extraction_cap_scale {slow 1.12 fast 0.88}
}
space_cuts_for_extraction
set block_db [ord::get_db_block]
set droute_iterations $eco_droute_iterations

# the routed wires, extracted once in a session of their own; the kit has
# one rule set, which serves both corners
exec env EXTRACT_DB=$out/$source.odb EXTRACT_SPEF=$out/${target}_routed.spef CORNERS=slow \
  openroad -no_init -exit -log $out/${target}_extract.log $::env(FLOW_DIR)/lib/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner $corners {
  read_corner_spef $corner $out/${target}_routed.spef
}
report_clock_slack $out/${target}_slack_before.txt

# cells as routed: master and place
set masters [dict create]
foreach inst [$block_db getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The tree's nets carry the tree builder's non-default rule. Read back from
# the routed database, the detailed router held their pins to its spacing
# against the cells' own supply shapes and found 3,987 Metal1 faults on
# run Z's unchanged partition, which its rounds could not clear; with the
# rule taken off, none. The wires keep their routed spacing.
foreach net [$block_db getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# A round may edit the routed level first (ECO_EDITS, a level's script);
# the cells that it adds or moves count as changed below, and repairs
# leave them as the edits made them. The edits come ahead of the
# incremental global route: removing buffers inside it stopped the router
# on GRT-0703, a pin without a routed segment. Their nets are marked for
# the router once it has begun (see below).
set eco_new_cells {}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
  if {[llength $eco_new_cells] > 0} {
    set_dont_touch [lmap inst $eco_new_cells {get_cells [$inst getName]}]
  }
}

remove_fillers
global_route -start_incremental
# The incremental route leaves out a net that has neither wire nor guide
# when it begins: run AG's third round made 25 such nets in its edits, and
# the detailed router left them open (sign-off's routing and lvs found
# them). Each such net is made again inside the incremental route, which
# then routes it.
proc eco_bare_nets {block} {
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend bare $net
    }
  }
  return $bare
}
set remade 0
foreach net [eco_bare_nets $block_db] {
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  # an edit's own cells are dont_touch, which bars reconnecting them
  set touched {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend touched $inst
    }
  }
  foreach term [concat $iterms $bterms] {
    $term disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block_db $name]
  $net setSigType $type
  foreach term [concat $iterms $bterms] {
    $term connect $net
  }
  foreach inst $touched {
    $inst setDoNotTouch 1
  }
  incr remade
}
puts "eco: $remade nets without wires made again for the router"
# A level may repair slew and capacitance (eco_design) and setup
# (eco_setup) on the extraction too, ahead of hold.
# The nets that these repairs make have no extraction and read as bare pins
# (EST-0027), so a new buffer looks strong enough at any size. Run AE2's
# ECO put sg13g2_buf_1 on two grant and register nets to the partitions,
# which sign-off then read at 459 fF against the cell's 300 fF. A level may
# bar such cells for this stage (eco_dont_use).
if {[info exists eco_dont_use]} {
  set_dont_use $eco_dont_use
}
if {$eco_design} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$eco_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
# The edits' cells are free again for hold repair, which only adds delay
# ahead of loads. OpenROAD's hold repair drops dont_touch loads from the
# buffer that it places and stops with RSZ-3009 when none is left. A clean
# checkout's third round stopped so at the output of a flop
# (u_bbuf.u_msgq3.head_data[8]) whose net the round's limit edits can give
# a buffer of their own, which was then its only load.
if {[llength $eco_new_cells] > 0} {
  unset_dont_touch [lmap inst $eco_new_cells {get_cells [$inst getName]}]
}
# Should the repair still stop on RSZ-3009, the driver's net is set
# dont_touch and the repair runs again, at most four times. The nets so
# skipped are listed, and their hold is left to the final stage's and
# sign-off's reports.
proc eco_repair_hold {margin} {
  set skipped {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {repair_timing -hold -hold_margin $margin} message]} {
      break
    }
    if {$attempt == 5 || ![regexp {RSZ-3009.*drvr_pin '?([^' ]+)'?} $message -> pin]} {
      error $message
    }
    regsub {\.$} $pin {} pin
    set net [get_nets -of_objects [get_pins $pin]]
    set_dont_touch $net
    lappend skipped $net
    puts "eco: hold repair stopped on RSZ-3009 at $pin; its net [get_full_name $net] is skipped"
  }
  foreach net $skipped {
    unset_dont_touch $net
  }
  puts "eco: [llength $skipped] nets skipped by hold repair"
}
if {$eco_hold_repair} {
  with_sram_hold_margin {
    eco_repair_hold $eco_hold_margin
  }
}

# new and resized cells, and the nets on their pins
set changed {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]
      || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Only those cells move: the rest are locked while the legalizer runs.
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Each changed cell moves one site and back, so that the incremental global
# route takes up its nets, made before it began or not.
set site_step [[[lindex [$block_db getRows] 0] getSite] getWidth]
foreach inst $changed {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_step}] $y
  $inst setLocation $x $y
}
check_placement -verbose

set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/${target}_congestion.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route -output_drc $out/${target}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
# Antenna repair on the detailed routes, in up to eco_antennas rounds (a
# round may set ECO_ANTENNAS); each round's diodes cost another detailed
# route. The database before the first round is kept beside the target.
if {[info exists ::env(ECO_ANTENNAS)]} {
  set eco_antennas $::env(ECO_ANTENNAS)
}
set violations [check_antennas -report_file $out/${target}_antenna.rpt]
puts "eco: $violations antenna violations after the detailed route"
if {$violations && $eco_antennas} {
  global_connect
  write_db $out/${target}_unrepaired.odb
}
for {set round 1} {$violations && $round <= $eco_antennas} {incr round} {
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 20
  filler_placement $fill_cells
  detailed_route -output_drc $out/${target}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  set before $violations
  set violations [check_antennas -report_file $out/${target}_antenna.rpt]
  puts "eco: antenna round $round: $before violations before, $violations after"
  if {$violations >= $before} {
    break
  }
}
global_connect
set bare [llength [eco_bare_nets $block_db]]
if {$bare} {
  error "eco: $bare nets are left without wires"
}

write_db $out/$target.odb
