# Layout picture of a level: placed (cells and macros) or final (with the
# signal and clock wires)
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
set out $::env(BLOCK_DIR)
set stage place
if {[info exists ::env(PICTURE_STAGE)] && $::env(PICTURE_STAGE) ne ""} {
  set stage $::env(PICTURE_STAGE)
}

read_db $out/$stage.odb

# no names, pins, tracks or supply nets; wires only on a routed level
set options {}
set hidden {Misc/Instances/Names Misc/Instances/Pins Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground}
if {$stage eq "place"} {
  lappend hidden Nets/Signal Nets/Clock
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $out/${stage}_full.png
