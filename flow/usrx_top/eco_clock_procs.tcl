# Procedures of the top's clock ECO rounds (eco_clock_trunks.tcl,
# eco_clock_levels.tcl)

source $::env(FLOW_DIR)/lib/eco_clock.tcl
