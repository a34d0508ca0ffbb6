# Power grid stage
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/tech.tcl
set out $::env(BLOCK_DIR)

read_db $out/floorplan.odb
source $platform/setRC.tcl

source $::env(FLOW_DIR)/$block/pdn.tcl

write_db $out/pdn.odb
