# Layout picture of a placed level
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
set out $::env(BLOCK_DIR)

read_db $out/place.odb

# cells and macros, without tracks and wires
set options {}
foreach control {Misc/Instances/Names Misc/Instances/Pins Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $out/place_full.png
