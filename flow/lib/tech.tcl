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

# Each corner's extraction. The flow extracts the nominal wires once. A
# level that sets extraction_cap_scale (corner to factor) reads them at
# each named corner with the capacitance unit scaled: sign-off's slow and
# fast corners scale the extraction's capacitance so (its SPEF headers read
# *C_UNIT 1.12 PF and 0.88 PF), and the top's final stage of run AE read
# setup at -0.041 ns on the nominal wires where sign-off read -0.508 ns.
proc read_corner_spef {corner spef} {
  set corner_flag [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
  if {![info exists ::extraction_cap_scale] || ![dict exists $::extraction_cap_scale $corner]} {
    read_spef {*}$corner_flag $spef
    return
  }
  set scale [dict get $::extraction_cap_scale $corner]
  set scaled [file rootname $spef]_$corner.spef
  set source [open $spef]
  set target [open $scaled w]
  set units 0
  set number 0
  while {[gets $source line] >= 0} {
    if {$number < 40 && [string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "extraction: $spef: unexpected capacitance unit '$line'"
      }
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $target $line
    incr number
  }
  close $source
  close $target
  if {$units != 1} {
    error "extraction: $spef: $units capacitance unit lines in its header, not one"
  }
  puts "extraction: $corner corner reads $spef with the capacitance unit at $scale pF"
  read_spef {*}$corner_flag $scaled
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
