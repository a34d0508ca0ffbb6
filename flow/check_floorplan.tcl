# Floorplan and scan targets, held against the placed partition
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(PART_DIR)/outline.tcl
set out $::env(BLOCK_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/place.odb"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[lindex $kit_macros 0].lef
read_db $placed
set block [ord::get_db_block]

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}

# starting utilization over the rows, from the floorplan stage's database
set start [odb::dbDatabase_create]
odb::read_db $start $out/floorplan.odb
set start_block [[$start getChip] getBlock]
set cell_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$start_block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
puts [format "utilization %.3f (target %.2f)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > 0.01} {
  miss [format "starting utilization %.3f is not %.2f" $utilization $target_utilization]
}
odb::dbDatabase_destroy $start

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - $partition_width) > 0.01 || abs($die_height - $partition_height) > 0.01} {
  miss "outline $die_width x $die_height is not $partition_width x $partition_height"
}
foreach {name width} [list partition $die_width "top region" $top_region_width] {
  set pitches [expr {($width + $channel) / $strap_pitch}]
  if {abs($pitches - round($pitches)) > 1e-4} {
    miss [format "%s plus a channel is %.4f strap pitches" $name $pitches]
  }
}
set strip_width [expr {4 * $die_width + $top_region_width + 6 * $channel}]
set strip_height [expr {$die_height + 2 * $edge_gap}]
if {abs($strip_width / $strip_height - 5.0) > 0.01} {
  miss [format "strip %.2f x %.2f um is not 5:1" $strip_width $strip_height]
}
if {$channel > 40.0 || $edge_gap > 40.0} {
  miss "channels are wider than 40 um"
}

# SRAMs: the codeword pair side by side along the north edge with its pins
# down, low half on the outer side, and the context memory at the outer
# south corner with its pins up
set core [$block getCoreArea]
set expected {u_cwbuf_lo R0 u_cwbuf_hi R0 u_ctxmem MX}
set sram_boxes {}
foreach {name orient} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$name.u_sram [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "$name: [llength $found] SRAMs"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  dict set sram_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getOrient] ne $orient} {
    miss "$name is [$inst getOrient], not $orient"
  }
}
if {[dict size $sram_boxes] == 3} {
  lassign [dict get $sram_boxes u_cwbuf_lo] lo_x0 lo_y0 lo_x1 lo_y1
  lassign [dict get $sram_boxes u_cwbuf_hi] hi_x0 hi_y0 hi_x1 hi_y1
  lassign [dict get $sram_boxes u_ctxmem] ctx_x0 ctx_y0 ctx_x1 ctx_y1
  if {[microns [expr {$lo_x0 - [$core xMin]}]] > 1.0 || [microns [expr {$ctx_x0 - [$core xMin]}]] > 1.0} {
    miss "u_cwbuf_lo or u_ctxmem is not on the outer edge"
  }
  if {[microns [expr {[$core yMax] - $lo_y1}]] > 1.0 || [microns [expr {[$core yMax] - $hi_y1}]] > 1.0} {
    miss "the codeword pair is not at the north edge"
  }
  if {$hi_x0 < $lo_x1} {
    miss "u_cwbuf_hi is not east of u_cwbuf_lo"
  }
  if {[microns [expr {$ctx_y0 - [$core yMin]}]] > 1.0} {
    miss "u_ctxmem is not at the south edge"
  }
}

# keep-outs: no row and no standard cell within the halo of an SRAM
set halo [ord::microns_to_dbu $macro_halo]
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {name sram} $sram_boxes {
    lassign $sram x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo &&
        [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
      incr inside
    }
  }
}
if {$inside} {
  miss "$inside cells inside an SRAM keep-out"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name sram} $sram_boxes {
    lassign $sram x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo + 1 && [$box xMin] < $x1 + $halo - 1 &&
        [$box yMax] > $y0 - $halo + 1 && [$box yMin] < $y1 + $halo - 1} {
      miss "row [$row getName] runs under the keep-out of $name"
    }
  }
}

# pin sides and heights
set west 0.0
set east $die_width
foreach signal [concat $band_a_signals $band_b_signals] {
  foreach bit [port_bits $signal] {
    set own [pin_box $bit]
    set inner [pin_box fti_$bit]
    set outer [pin_box fto_$bit]
    if {![llength $own] || ![llength $inner] || ![llength $outer]} {
      miss "$bit or its feedthrough pins are not placed"
      continue
    }
    if {abs([lindex $own 2] - $east) > 0.01 || abs([lindex $inner 2] - $east) > 0.01} {
      miss "$bit or fti_$bit is not on the inner edge"
    }
    if {abs([lindex $outer 0] - $west) > 0.01} {
      miss "fto_$bit is not on the outer edge"
    }
    if {abs([lindex $own 1] - [lindex $outer 1]) > 0.001} {
      miss "fto_$bit is not at the height of $bit"
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength $box]} {
    miss "$name is not placed"
    continue
  }
  if {[string match serdes_* $name] && [lindex $box 1] > 0.01} {
    miss "$name is not on the south edge"
  }
  if {[lindex $box 4] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    miss "$name is on [lindex $box 4]"
  }
}

# pin clusters within the top's bands, in partition coordinates
foreach {signals bottom} [list $band_a_signals $band_a_bottom $band_b_signals $band_b_bottom] {
  foreach signal $signals {
    foreach bit [port_bits $signal] {
      set box [pin_box fti_$bit]
      if {![llength $box]} continue
      set y [expr {[lindex $box 1] + $edge_gap}]
      if {$y < $bottom || $y > $bottom + $band_height} {
        miss "fti_$bit at [lindex $box 1] lies outside its band of the top region"
      }
    }
  }
}

# routing layers and grid
if {$min_routing_layer ne "Metal2" || $max_routing_layer ne "Metal5"} {
  miss "signal layers are $min_routing_layer to $max_routing_layer"
}
set centre [expr {$die_width / 2}]
foreach net {VDD VSS} {
  set straps {}
  set pins 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1}} {
        miss "$net has a strap on $layer"
      }
      if {$layer eq "TopMetal1"} {
        lappend straps [format %.3f [expr {[microns [expr {[$sbox xMin] + [$sbox xMax]}]] / 2}]]
      }
    }
  }
  set straps [lsort -unique -real $straps]
  foreach x $straps {
    set mirror [format %.3f [expr {2 * $centre - $x}]]
    if {[lsearch -real $straps $mirror] < 0} {
      miss "$net strap at $x has no twin at $mirror"
    }
    set phase [expr {fmod($x - $centre + 100 * $strap_pitch, $strap_pitch / 2)}]
    if {$phase > 0.01 && $phase < $strap_pitch / 2 - 0.01} {
      miss "$net strap at $x is off the pitch of $strap_pitch"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq [$block findNet $net]} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            miss "$net pin on [[$box getTechLayer] getName]"
          }
          incr pins
        }
      }
    }
  }
  if {!$pins} {
    miss "$net has no pins"
  }
}

# scan chains: each from scan_in to scan_out through one clock domain,
# every scan flip-flop on exactly one, a first stage always followed by its
# second stage
set on_chain {}

# The port that drives a net, through buffers.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Scan data pins and ports behind a net, through the buffers that repair
# added after stitching.
proc chain_loads {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lassign [chain_loads [[$inst findITerm X] getNet]] more_pins more_ports
      lappend pins {*}$more_pins
      lappend ports {*}$more_ports
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins $iterm
    }
  }
  return [list $pins $ports]
}
foreach {index clock} $scan_chains {
  set net [port_net scan_in\[$index\]]
  set length 0
  set previous ""
  set hops 0.0
  set last_location {}
  while {1} {
    lassign [chain_loads $net] pins outputs
    if {[llength $pins] > 1} {
      miss "chain $index forks at [$net getName]"
    }
    if {![llength $pins]} break
    set next [[lindex $pins 0] getInst]
    if {[dict exists $on_chain [$next getName]]} {
      miss "chain $index meets [$next getName] twice"
      break
    }
    dict set on_chain [$next getName] $index
    if {[clock_root [$next findITerm CLK]] ne $clock} {
      miss "chain $index leaves $clock at [$next getName]"
    }
    if {[net_source [[$next findITerm SCE] getNet]] ne "scan_en"} {
      miss "[$next getName] shifts without scan_en"
    }
    if {[string match *sync_stage1* $previous] &&
        [string map {sync_stage1 sync_stage2} $previous] ne [$next getName]} {
      miss "chain $index leaves first stage $previous for [$next getName]"
    }
    set previous [$next getName]
    set location [$next getLocation]
    if {[llength $last_location]} {
      set hops [expr {$hops + [microns [expr {abs([lindex $location 0] - [lindex $last_location 0])
        + abs([lindex $location 1] - [lindex $last_location 1])}]]}]
    }
    set last_location $location
    set net [[$next findITerm Q] getNet]
    incr length
  }

  # Placement order keeps each hop inside one stripe, so the mean hop stays
  # under the stripe height. A chain ordered across stripes runs the height
  # of the block at every hop.
  if {$length > 1} {
    set mean_hop [expr {$hops / ($length - 1)}]
    puts [format "chain %d: mean hop %.1f um" $index $mean_hop]
    if {$mean_hop > $scan_stripe_height} {
      miss [format "chain %d hops %.1f um on average, more than the %.1f um stripe" $index $mean_hop $scan_stripe_height]
    }
  }
  if {"scan_out\[$index\]" ni $outputs} {
    miss "chain $index does not reach scan_out\[$index\]"
  }
  if {[string match *sync_stage1* $previous]} {
    miss "chain $index ends on first stage $previous"
  }
  dict lappend lengths $clock $length
  puts "chain $index ($clock): $length flip-flops"
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
    miss "[$inst getName] is on no chain"
  }
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
    miss "$clock chains are unbalanced: $counts"
  }
}

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: pass"
