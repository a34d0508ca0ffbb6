# Partition floorplan: outline, pins, SRAM column and keep-outs
# Drawn with the outer edge west and the inner edge east, as u_part0 and
# u_part1 are placed. u_part2 and u_part3 are mirrored about the y axis.

# outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$partition_width - $core_margin_x}] [expr {$partition_height - $core_margin_y}]]
make_block_tracks
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# interface clusters, in partition coordinates
proc interface_bits {signals} {
  set bits {}
  foreach signal $signals {
    lappend bits {*}[port_bits $signal]
  }
  return $bits
}
set band_a_bits [interface_bits $band_a_signals]
set band_b_bits [interface_bits $band_b_signals]
set cluster_a_bottom [expr {$band_a_bottom - $edge_gap + 2.0}]
set cluster_b_top [expr {$band_b_bottom + $band_height - $edge_gap - 2.0}]
set cluster_b_bottom [expr {$cluster_b_top - 2 * [llength $band_b_bits] * $pin_pitch}]

# Each interface bit X takes two slots on the inner edge, X on Metal3 and
# fti_X on Metal5 just above it, and fto_X lies on the outer edge at the
# height of X.
proc place_cluster {bits bottom} {
  set slot 0
  foreach bit $bits {
    set y [expr {$bottom + $slot * $::pin_pitch}]
    place_edge_pin $bit east [lindex $::pin_layers 0] $y
    place_edge_pin fti_$bit east [lindex $::pin_layers 1] [expr {$y + $::pin_pitch}]
    place_edge_pin fto_$bit west [lindex $::pin_layers 0] $y
    incr slot 2
  }
  return [expr {$bottom + $slot * $::pin_pitch}]
}
set cluster_a_top [place_cluster $band_a_bits $cluster_a_bottom]
place_cluster $band_b_bits $cluster_b_bottom

# clocks, resets and pclk scan on the inner edge between the clusters
set control_pins {pclk rst_n scan_en test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1]
  scan_in[2] scan_out[2]}
set control_y [expr {($cluster_a_top + $cluster_b_bottom) / 2 - [llength $control_pins]}]
foreach pin $control_pins {
  place_edge_pin $pin east Metal3 $control_y
  set control_y [expr {$control_y + 2.1}]
}

# SerDes pair on the south edge under the SRAM column, rx_clk between
foreach {port centre} [list 0 [expr {$core_x0 + 0.25 * $sram_width}] 1 [expr {$core_x0 + 0.75 * $sram_width}]] {
  set bits [concat [port_bits serdes_word_$port] [list serdes_strobe_$port]]
  set x [expr {$centre - 0.96 * [llength $bits]}]
  foreach bit $bits {
    place_edge_pin $bit south Metal2 $x
    set x [expr {$x + 1.92}]
  }
}
set x [expr {$core_x0 + 0.5 * $sram_width - 4.0}]
foreach pin {rx_clk rx_rst_n scan_in[3] scan_out[3]} {
  place_edge_pin $pin south Metal2 $x
  set x [expr {$x + 1.92}]
}

# SRAM column along the outer edge
# The context memory sits at the north edge with its pins down, over the
# solver band. The codeword pair faces the codeword band, the low half
# mirrored so its pins point up. Both stay clear of the pin clusters.
proc sram_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set context_y [expr {$core_y1 - $sram_height}]
set high_y [expr {$cluster_b_bottom - $macro_halo - 2.0 - $sram_height}]
set low_y [expr {$cluster_a_top + $macro_halo + 2.0}]
place_macro -macro_name [sram_instance *u_ctxmem.u_sram] -location [list $core_x0 $context_y] \
  -orientation R0
place_macro -macro_name [sram_instance *u_cwbuf_hi.u_sram] -location [list $core_x0 $high_y] \
  -orientation R0
place_macro -macro_name [sram_instance *u_cwbuf_lo.u_sram] -location [list $core_x0 $low_y] \
  -orientation MX

# keep-outs: no rows under an SRAM or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
