# Partition views for the top: abstract LEF and the Liberty model of one
# corner, each corner in a session of its own
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
set out $::env(BLOCK_DIR)
set corner $::env(CORNERS)

# The top is laid out from the clock tree stage's views, so that it can be
# placed while the partition is routed: pins and obstructions are the same
# after routing, and the Liberty model carries the trees' latency. Sign-off
# reads the views of the routed partition on its extracted parasitics
# (VIEW_SOURCE=final, into final_views), and so do the top's stages from
# its tree on. The kit has one extraction rule set, so the one extraction
# serves every corner, read as sign-off reads its own: wire capacitance
# 1.12 times nominal at the slow corner and 0.88 at the fast one, unless
# the level's settings name their own scale (read_corner_spef in the
# flow's kit views).
set source cts
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) ne ""} {
  set source $::env(VIEW_SOURCE)
}
set views [expr {$source eq "final" ? "$out/final_views" : "$out/views"}]
file mkdir $views
read_db $out/$source.odb
source $platform/setRC.tcl

# The model would count the clock port's driver into every arc, so the
# constraints are read without drivers.
set ::timing_model_view 1
set ::clock_tree_built 1
read_constraints
if {$source eq "final"} {
  if {![info exists extraction_cap_scale]} {
    set extraction_cap_scale {slow 1.12 fast 0.88}
  }
  read_corner_spef $corner $out/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block}_$corner -cell_name $block $views/${block}_$corner.lib

# The partition keeps Metal1 to Metal5 to itself, so the abstract blocks
# each of them over the whole outline, whatever the stage has drawn so far.
# Every TopMetal1 shape of the block lies in a supply strap, which the LEF
# lists as a pin, so TopMetal1 gets no obstruction and the top's straps can
# land on those pins.
if {$corner eq "slow"} {
  write_abstract_lef $views/$block.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" 0.0 0.0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set obstruction [list "  OBS"]
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5} {
    lappend obstruction "    LAYER $layer ;" "      RECT $outline ;"
  }
  lappend obstruction "  END"
  set file [open $views/$block.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
      lappend kept {*}$obstruction
      continue
    }
    if {$section eq "OBS"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set section ""
      }
      continue
    }
    lappend kept $line
  }
  set file [open $views/$block.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
