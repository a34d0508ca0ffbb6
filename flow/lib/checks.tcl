# Checks that stop the flow: constraints, macros and supplies

# Read the constraints and fail on any name that matches nothing.
proc read_constraints_strictly {} {
  sta::redirect_string_begin
  set failed [catch {read_constraints} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $text]
  if {$misses} {
    error "constraints: $misses names match nothing"
  }
}

proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set text [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    puts -nonewline $text
    error "timing: $count unconstrained endpoints"
  }
}

# Every macro lies inside the core on the manufacturing grid, in a legal
# orientation, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is rotated ([$inst getOrient])"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
}

# Every supply pin is on a supply net, and each supply net is one grid.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
