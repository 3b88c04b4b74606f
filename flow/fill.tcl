set stage_dir $::env(FLOW_DIR)/fill

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/eco/eco.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $stage_dir
write_db $stage_dir/fill.odb
