# Kit views, corners and routing layers for every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)

# corner names as the kit's Liberty files end; the SRAMs' fast view is at -55 C
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# SRAM Liberty comes from the PDK. The platform's copy of the 512x64 view
# gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design.
proc macro_liberty {macro corner} {
  lassign [dict get $::corner_names $corner] cells sram
  return $::sram_kit/lib/${macro}_$sram.lib
}

# physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $kit_macros {
  read_lef $sram_kit/lef/$macro.lef
}
foreach {macro views} $block_macros {
  read_lef [dict get $views lef]
}

# timing views, one scene per corner
set corners [split $::env(CORNERS)]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  lassign [dict get $corner_names $corner] cells
  read_liberty {*}$corner_flag $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $kit_macros {
    read_liberty {*}$corner_flag [macro_liberty $macro $corner]
  }
  foreach {macro views} $block_macros {
    read_liberty {*}$corner_flag [dict get $views $corner]
  }
}

# cells that repair never adds: clock gates, the bus holder, the
# platform's barred flip-flop and the two slower delay cells
# Hold repair takes the slowest delay cell it may. Its 1.6 ns on a
# partition's feedthrough wire broke that path's setup budget (run U), and
# the hold misses here are a few tenths at most.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc make_block_tracks {} {
  # The platform's tracks miss the cells' grid, so every routing layer gets
  # 0.48 um in x and 0.42 um in y.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The kit's layout-extraction input rules close every gap of 0.22 um or
# less between cuts of one via layer, so that a via array reads as one
# contact. Two cuts of different nets at the deck's minimum spacing of
# 0.22 um then read as one node, a short that no rule deck reports (run Y:
# two pairs of Via1 cuts, each 0.22 um apart). The router keeps cuts of
# Via1 to Via4 at least 0.23 um apart.
proc space_cuts_for_extraction {} {
  foreach name {Via1 Via2 Via3 Via4} {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rule [$layer getV54SpacingRules] {
      if {[$rule getSpacing] == 220} {
        $rule setSpacing 230
      }
    }
    $layer setSpacing 230
  }
}
