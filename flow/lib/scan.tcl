# Scan insertion: test enables, flip-flop swap and stitching by location

# The net of a port, made if the port drives nothing yet.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Synthesis ties the test enable of the clock gates it infers low. Join
# them to scan_en so that gated registers shift.
proc connect_gate_test_enables {} {
  set scan_en [port_net scan_en]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} continue
    $sce disconnect
    $sce connect $scan_en
    incr joined
  }
  puts "scan: $joined inferred clock gates joined to scan_en"
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Chains are cut from a serpentine walk over horizontal stripes, so each
# chain covers one part of the block. A synchronizer's first stage is kept
# just ahead of its second stage, so that its output feeds nothing else.
proc stitch_chains {chains stripe_height} {
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port behind [$inst getName]"
    }
    dict lappend domains $root $inst
  }

  dict for {clock flops} $domains {
    set indices {}
    foreach {index domain} $chains {
      if {$domain eq $clock} {
        lappend indices $index
      }
    }
    if {![llength $indices]} {
      error "scan: no chain for the [llength $flops] flip-flops on $clock"
    }

    # serpentine order
    set keyed {}
    set first_stages {}
    foreach inst $flops {
      set name [$inst getName]
      if {[string match *sync_stage1* $name]} {
        dict set first_stages [string map {sync_stage1 sync_stage2} $name] $inst
        continue
      }
      lassign [$inst getLocation] x y
      set stripe [expr {int([ord::dbu_to_microns $y] / $stripe_height)}]
      set along [expr {$stripe % 2 ? -$x : $x}]
      lappend keyed [list $stripe $along $inst $name]
    }
    # Tcl's lsort is stable, so the stripe is sorted last to make it the
    # primary key.
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lassign $entry stripe along inst name
      if {[dict exists $first_stages $name]} {
        lappend order [dict get $first_stages $name]
        dict unset first_stages $name
      }
      lappend order $inst
    }
    if {[dict size $first_stages]} {
      error "scan: first stages without a second: [dict keys $first_stages]"
    }

    # cut into chains of equal length, keeping first stages with their second
    set count [llength $indices]
    set length [expr {([llength $order] + $count - 1) / $count}]
    set start 0
    foreach index $indices {
      set end [expr {min($start + $length, [llength $order]) - 1}]
      if {[string match *sync_stage1* [[lindex $order $end] getName]]} {
        incr end
      }
      stitch_chain $index [lrange $order $start $end] $scan_en
      set start [expr {$end + 1}]
    }
  }
}

# Scan ports are stitched after buffer_ports has run, so each gets a buffer
# of its own here, at its pin.
proc scan_port_buffer {net port} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pins [$port getBPins]
  if {[llength $pins]} {
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  return $buffered
}

proc stitch_chain {index flops scan_en} {
  set block [ord::get_db_block]
  set previous [scan_port_buffer [port_net scan_in\[$index\]] [$block findBTerm scan_in\[$index\]]]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    $scd disconnect
    $scd connect $previous
    $sce disconnect
    $sce connect $scan_en
    set previous [[$inst findITerm Q] getNet]
  }

  connect_scan_out $index $previous
  puts "scan: chain $index has [llength $flops] flip-flops"
}

# The RTL ties scan_out low. The tie cell goes once nothing else uses it.
proc connect_scan_out {index net} {
  set scan_out [[ord::get_db_block] findBTerm scan_out\[$index\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [scan_port_buffer $net $scan_out]
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}
