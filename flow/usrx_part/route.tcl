# Partition routing settings
# The partition's vertical layers carry about 80% of their tracks' demand
# across its middle, from the SRAMs at the north and south edges. Metal4
# carries no cell pins, so its tracks go to the layer's own 0.42 um pitch,
# and every layer keeps more of its tracks than the shared adjustments allow.
# Global routing then overflowed by 4,590 in place of 41,554.
set metal4 [[ord::get_db_tech] findLayer Metal4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $metal4]
make_tracks Metal4 -x_offset 0.21 -x_pitch 0.42 -y_offset 0.21 -y_pitch 0.42
set layer_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.0 Metal5 0.05}

# Global routing gives up the clock nets' double spacing one net per round
# while overflow remains, which took five rounds of ten and more. The rules
# are taken off before it starts.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Hold repair on the global routes reroutes each net it changes
# incrementally, and in one run had placed 16 buffers in half an hour;
# antenna repair, likewise, had not ended after 30 minutes. Hold stands as
# the tree stage repaired it, and the antennas as the router leaves them.
set repair_hold_on_global_routes 0
set repair_antennas_first 0
set antenna_rounds 0

# The detailed router's first pass takes about 85 minutes at six threads
# and left some 90,000 violations halfway. The router stops after its first
# pass and one repair round (iterations 0 and 1), and the later rounds are
# left for the next pass.
set droute_iterations 1
