# Strip geometry shared by the partition and the top, in um

# TopMetal1 grid of the whole strip; every partition's straps lie on it
set strap_pitch 76.2

# outline and row of hard blocks
set strip_height 1667.21
set channel 30.24
set edge_gap 30.24
set partition_width 1569.96
set partition_height [expr {$strip_height - 2 * $edge_gap}]
set top_region_width 1874.76
set strip_width [expr {4 * $partition_width + $top_region_width + 6 * $channel}]

# partition origins from west to east; the east pair is mirrored
proc partition_x {index} {
  set x [expr {$::channel + $index * ($::partition_width + $::channel)}]
  if {$index >= 2} {
    set x [expr {$x + $::top_region_width + $::channel}]
  }
  return $x
}
set top_region_x [expr {[partition_x 2] - $channel - $top_region_width}]

# bank rows and logic bands of the top region, from south to north
set top_core_margin_x 4.8
set top_core_margin_y 3.78
set bank_width 784.48
set bank_height 191.34
set band_height [expr {($strip_height - 2 * $top_core_margin_y - 4 * $bank_height) / 2}]
set band_a_bottom [expr {$top_core_margin_y + $bank_height}]
set band_b_bottom [expr {$band_a_bottom + $band_height + 2 * $bank_height}]
