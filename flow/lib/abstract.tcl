# Partition views for the top: abstract LEF and the Liberty model of one
# corner, each corner in a session of its own
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
source $::env(FLOW_DIR)/lib/timing.tcl
set out $::env(BLOCK_DIR)
set corner $::env(CORNERS)
file mkdir $out/views

read_db $out/place.odb
source $platform/setRC.tcl

# The model would count the clock port's driver into every arc, so the
# constraints are read without drivers.
set ::timing_model_view 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${block}_$corner -cell_name $block $out/views/${block}_$corner.lib

# Every TopMetal1 shape of the block lies in a supply strap, which the LEF
# lists as a pin. The abstract's blanket TopMetal1 obstruction is dropped so
# that the top's straps can land on those pins.
if {$corner eq "slow"} {
  write_abstract_lef $out/views/$block.lef
  set file [open $out/views/$block.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} {
      set section $word
    } elseif {$section eq "OBS" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set section [expr {$layer eq "TopMetal1" ? "drop" : "OBS"}]
    }
    if {$section ne "drop"} {
      lappend kept $line
    }
  }
  set file [open $out/views/$block.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
