# Clock arrival figures for balancing the levels' trees
# Count, least, mean and greatest arrival of each clock at its register
# clock pins, at the slowest loaded corner. The top balances its tree
# against the partition's figures.
proc clock_arrivals {clock} {
  set count 0
  set total 0.0
  set least ""
  set greatest ""
  set partitions [lmap {name views} $::block_macros {set name}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    # a partition's clock pin is no register of this level's tree
    if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} continue
    set arrival [get_property $pin arrival_max_rise]
    incr count
    set total [expr {$total + $arrival}]
    if {$least eq "" || $arrival < $least} {
      set least $arrival
    }
    if {$greatest eq "" || $arrival > $greatest} {
      set greatest $arrival
    }
  }
  if {!$count} {
    return [list 0 0 0 0]
  }
  return [list $count $least [expr {$total / $count}] $greatest]
}

proc write_clock_arrivals {file} {
  set table [open $file w]
  puts $table [format "%-10s %8s %8s %8s %8s" clock registers least mean greatest]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_arrivals $clock] count least mean greatest
    puts $table [format "%-10s %8d %8.3f %8.3f %8.3f" $clock $count $least $mean $greatest]
  }
  close $table
}

# The tree builder leaves some buffers at the top of small gated trees
# driving 32 sinks, against the fanout limit of 8. Their sinks are split,
# in order along x, among new buffers of at most that many each.
proc split_clock_fanout {max_fanout buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] <= $max_fanout} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
      set buffer [odb::dbInst_create $block $master clkbuf_split_$count]
      set leaf [odb::dbNet_create $block clknet_split_$count]
      $leaf setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $leaf
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}
