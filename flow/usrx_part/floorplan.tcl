# Partition floorplan: outline, pins, SRAM column and keep-outs
# Drawn with the outer edge west and the inner edge east, as u_part0 and
# u_part1 are placed. u_part2 and u_part3 are mirrored about the y axis.

proc sram_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set context_memory [sram_instance *u_ctxmem.u_sram]
set sram_width [ord::dbu_to_microns [[$context_memory getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$context_memory getMaster] getHeight]]

# core area from the netlist
# Each SRAM sits flush with the north or the south core edge, so a keep-out
# covers one free end in y and, counting the gap inside the codeword pair,
# about one free side in x, rounded out to whole sites and rows as cut_rows
# takes them.
set keepout_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set kept_width [expr {$site_width * ceil(($width + $macro_halo) / $site_width - 1e-6)}]
  set kept_height [expr {$row_height * ceil(($height + $macro_halo) / $row_height - 1e-6)}]
  set keepout_area [expr {$keepout_area + $kept_width * $kept_height - $width * $height}]
}
set core_need [expr {$cell_area / $target_utilization + $macro_area + $keepout_area}]

# top region from the top's netlist
set file [open $::env(TOP_DIR)/cell_area.txt]
set top_cell_area [lindex [regexp -inline -line {^cell_area_um2 (\S+)} [read $file]] 1]
close $file
set region_need [top_region_need $top_cell_area $macro_halo]

# strip from the partition core and the top region
set outline [fit_strip $core_need $core_margin_x $core_margin_y $region_need]
set file [open $out/outline.tcl w]
dict for {name value} $outline {
  set $name $value
  puts $file "set $name $value"
}
close $file

# outline
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$partition_width - $core_margin_x}] [expr {$partition_height - $core_margin_y}]]
make_block_tracks
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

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

# SRAMs along the north and south edges
# The codeword pair lies side by side along the north edge with its pins
# down, over the codeword band, and the context memory at the south-west
# corner with its pins up. A column of SRAMs across the outer half left the
# vertical layers overflowing at its east end, so no SRAM stands between
# the logic and the north or south edge anywhere but over its own width.
set south_y $core_y0
set north_y [expr {$core_y1 - $sram_height}]
set pair_gap [expr {$site_width * ceil(2 * $macro_halo / $site_width)}]
set context_top [expr {$south_y + $sram_height + $macro_halo}]
if {$north_y - $macro_halo < $cluster_b_top || $context_top > $cluster_a_bottom} {
  error "SRAMs along the edges overlap the pin clusters of a $partition_height um partition"
}
if {$core_x0 + 2 * $sram_width + $pair_gap + $macro_halo > $core_x0 + [ord::dbu_to_microns [$core dx]]} {
  error "codeword pair does not fit across a $partition_width um partition"
}
place_macro -macro_name [[sram_instance *u_cwbuf_lo.u_sram] getName] -location [list $core_x0 $north_y] \
  -orientation R0
place_macro -macro_name [[sram_instance *u_cwbuf_hi.u_sram] getName] \
  -location [list [expr {$core_x0 + $sram_width + $pair_gap}] $north_y] -orientation R0
place_macro -macro_name [$context_memory getName] -location [list $core_x0 $south_y] \
  -orientation MX

# SerDes pair on the south edge east of the context memory, rx_clk between
set serdes_x0 [expr {$core_x0 + $sram_width + $macro_halo}]
set serdes_span [expr {[ord::dbu_to_microns [$core xMax]] - $serdes_x0}]
foreach {port centre} [list 0 [expr {$serdes_x0 + 0.25 * $serdes_span}] \
    1 [expr {$serdes_x0 + 0.75 * $serdes_span}]] {
  set bits [concat [port_bits serdes_word_$port] [list serdes_strobe_$port]]
  set x [expr {$centre - 0.96 * [llength $bits]}]
  foreach bit $bits {
    place_edge_pin $bit south Metal2 $x
    set x [expr {$x + 1.92}]
  }
}
set x [expr {$serdes_x0 + 0.5 * $serdes_span - 4.0}]
foreach pin {rx_clk rx_rst_n scan_in[3] scan_out[3]} {
  place_edge_pin $pin south Metal2 $x
  set x [expr {$x + 1.92}]
}

# keep-outs: no rows under an SRAM or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# short row pieces
# A row piece shorter than one strap pitch plus one strap width (2.2 um in
# the power grid) can lie between two straps of the same net, and the grid
# generator then draws an extra TopMetal1 piece off the pitch to feed it.
# The strip east of the codeword pair is such a piece, so it gets no rows.
set short_rows 0
foreach row [[ord::get_db_block] getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] dx]] < $strap_pitch + 2.2} {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "floorplan: $short_rows row pieces shorter than [expr {$strap_pitch + 2.2}] um removed"

# derivation of the outline
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set report [open $out/outline.rpt w]
puts $report "Partition outline derived from synth.v\n"
puts $report [format "A_cells   %12.1f um2  standard cells, %d of them (scan flip-flops in, buffers out)" \
  $cell_area $cell_count]
puts $report [format "A_macros  %12.1f um2  SRAM footprints" $macro_area]
puts $report [format "A_keepout %12.1f um2  SRAM keep-outs in whole rows and sites" $keepout_area]
puts $report [format "A_core    %12.1f um2  = A_cells / %.2f + A_macros + A_keepout\n" $core_need \
  $target_utilization]
puts $report [format "A_top     %12.1f um2  top standard cells, from the top's synth.v" $top_cell_area]
puts $report [format "A_region  %12.1f um2  = A_top / %.2f + 8 banks with keep-outs\n" $region_need \
  $top_target_utilization]
puts $report [format "P    %8.2f um  TopMetal1 pitch in whole sites, nearest to %.1f um" $strap_pitch \
  $nominal_strap_pitch]
puts $report [format "w    %8.2f um  partition width = %d P - c (c = %.2f um)" $partition_width \
  $partition_pitches $channel]
puts $report [format "w_t  %8.2f um  top region width = %d P - c, spine %.2f um (at least %.1f um)" \
  $top_region_width $top_pitches [expr {$top_region_width - 2 * $bank_width}] $spine_width_min]
puts $report [format "     %8.1f um2 top region core, w_t (H - 2 x %.2f um), for A_region" \
  [expr {$top_region_width * ($strip_height - 2 * $top_core_margin_y)}] $top_core_margin_y]
puts $report [format "W    %8.2f um  strip width = 4 w + w_t + 6 c" $strip_width]
puts $report [format "H    %8.2f um  strip height = W / 5 in whole rows (%.4f:1)" $strip_height \
  [expr {$strip_width / $strip_height}]]
puts $report [format "h    %8.2f um  partition height = H - 2 c" $partition_height]
puts $report [format "b    %8.2f um  logic bands A and B of the top region\n" $band_height]
puts $report [format "core %.2f x %.2f um, %.1f um2, of which rows %.1f um2" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area $row_area]
puts $report [format "starting utilization %.2f%% over the rows (%.2f%% over the core less the SRAMs)" \
  [expr {100 * $cell_area / $row_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $report
