# Pin placement helpers shared by both levels

# Bits of a port bus, most significant first; a scalar port is its own bit.
proc port_bits {name} {
  set block [ord::get_db_block]
  set scalar [$block findBTerm $name]
  if {$scalar ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Place one pin on an edge, centred on the nearest track of its layer.
# Horizontal layers serve the west and east edges, vertical layers the south
# and north edges; the position runs along the edge.
proc place_edge_pin {name edge layer_name position} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin lines step
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
  }
  set centre [expr {$origin + round(([ord::microns_to_dbu $position] - $origin) / double($step)) * $step}]
  set half [expr {[$layer getWidth] / 2}]
  set length [ord::microns_to_dbu 1.0]
  set die [$block getDieArea]
  switch $edge {
    west { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $length}] [expr {$centre + $half}]] }
    east { set box [list [expr {[$die xMax] - $length}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
    south { set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $length}]] }
    north { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $length}] [expr {$centre + $half}] [$die yMax]] }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus PLACED
}
