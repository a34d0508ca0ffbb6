# A level's final layout extracted for the hand-off, as sign-off extracts it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
read_db $::env(BLOCK_DIR)/final.odb

# via resistance
# The database carries the platform's via resistances from setRC.tcl (Via1
# to Via4 at 2 ohms a cut), and the flow's own extraction uses them.
# Sign-off extracts with each cut layer's resistance from the technology
# LEF (20 ohms for Via1 to Via4), so every cut layer takes that value here.
set lef_file [open $platform/lef/sg13g2_tech.lef]
set lef_lines [split [read $lef_file] \n]
close $lef_file
set stated {}
foreach line $lef_lines {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[info exists layer] && [regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
    unset layer
  } elseif {[info exists layer] && ![dict exists $stated $layer] &&
      [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    dict set stated $layer $ohms
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set name [$layer getName]
  if {![dict exists $stated $name]} {
    error "handoff_extract: the technology LEF gives cut layer $name no resistance"
  }
  puts "handoff_extract: $name at [dict get $stated $name] ohms a cut (database: [$layer getResistance])"
  $layer setResistance [dict get $stated $name]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(HANDOFF_NOMINAL)
if {![file exists $::env(HANDOFF_NOMINAL)]} {
  error "handoff_extract: extraction wrote no parasitics for $::env(BLOCK_DIR)/final.odb"
}
