# Strip geometry shared by the partition and the top, in um

# fixed sizes
set channel 30.24
set edge_gap 30.24
set site_width 0.48
set row_height 3.78
set top_core_margin_x 4.8
set top_core_margin_y 3.78
set bank_width 784.48
set bank_height 191.34
set spine_width_min 250.0
set nominal_strap_pitch 76.2
set top_target_utilization 0.40

# Sizes of the strip for one TopMetal1 pitch. A partition plus a channel
# takes a whole number of pitches, and so does the top region plus a
# channel, so every partition's centre line lies on the top's strap grid.
# The strip is 5:1 with its height rounded to whole rows.
proc strip_outline {strap_pitch partition_pitches top_pitches} {
  global channel edge_gap row_height top_core_margin_y bank_height
  set partition_width [expr {$partition_pitches * $strap_pitch - $channel}]
  set top_region_width [expr {$top_pitches * $strap_pitch - $channel}]
  set strip_width [expr {4 * $partition_width + $top_region_width + 6 * $channel}]
  set strip_height [expr {$row_height * round($strip_width / 5.0 / $row_height)}]
  set partition_height [expr {$strip_height - 2 * $edge_gap}]
  set band_height [expr {($strip_height - 2 * $top_core_margin_y - 4 * $bank_height) / 2}]
  set band_a_bottom [expr {$top_core_margin_y + $bank_height}]
  set band_b_bottom [expr {$band_a_bottom + $band_height + 2 * $bank_height}]
  set top_region_x [expr {3 * $channel + 2 * $partition_width}]
  set sizes [dict create partition_pitches $partition_pitches top_pitches $top_pitches]
  foreach name {strap_pitch partition_width partition_height top_region_width top_region_x
      strip_width strip_height band_height band_a_bottom band_b_bottom} {
    dict set sizes $name [expr {double(round(1000 * [set $name])) / 1000}]
  }
  return $sizes
}

# Area the top region must hold: the top's cells at its target density,
# the eight banks and their keep-outs in whole sites and rows.
proc top_region_need {cell_area macro_halo} {
  global top_target_utilization bank_width bank_height site_width row_height
  set kept_width [expr {$site_width * ceil(($bank_width + $macro_halo) / $site_width - 1e-6)}]
  set kept_height [expr {$row_height * ceil(($bank_height + $macro_halo) / $row_height - 1e-6)}]
  return [expr {$cell_area / $top_target_utilization + 8 * $kept_width * $kept_height}]
}

# The partition core must hold core_area and the top region region_area.
# For each count of pitches a partition may take, the pitch grows in whole
# sites until both fit. At each pitch the top region takes as few pitches
# as hold two bank columns and the spine and, over the strip's height,
# region_area. The count whose pitch comes nearest the nominal pitch is
# kept.
proc fit_strip {core_area core_margin_x core_margin_y region_area} {
  global channel site_width bank_width spine_width_min nominal_strap_pitch top_core_margin_y
  set best {}
  for {set partition_pitches 10} {$partition_pitches <= 40} {incr partition_pitches} {
    for {set sites 84} {$sites <= 400} {incr sites} {
      set pitch [expr {$sites * $site_width}]
      set top_pitches [expr {int(ceil((2 * $bank_width + $spine_width_min + $channel) / $pitch))}]
      while {1} {
        set sizes [strip_outline $pitch $partition_pitches $top_pitches]
        set region [expr {[dict get $sizes top_region_width] *
          ([dict get $sizes strip_height] - 2 * $top_core_margin_y)}]
        if {$region >= $region_area} break
        incr top_pitches
      }
      set core [expr {([dict get $sizes partition_width] - 2 * $core_margin_x) *
        ([dict get $sizes partition_height] - 2 * $core_margin_y)}]
      if {$core >= $core_area} break
    }
    set distance [expr {abs([dict get $sizes strap_pitch] - $nominal_strap_pitch)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $sizes]
    }
  }
  return [lindex $best 1]
}

# partition origins from west to east; the east pair is mirrored
proc partition_x {index} {
  set x [expr {$::channel + $index * ($::partition_width + $::channel)}]
  if {$index >= 2} {
    set x [expr {$x + $::top_region_width + $::channel}]
  }
  return $x
}
