# Extraction of a routed database, in a session of its own: extraction
# rewrites the database's wires, and a detailed route in the same session
# then stopped on them (DRT-1010, non-orthogonal wires).
# EXTRACT_DB names the database and EXTRACT_SPEF the parasitics to write.
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
