set stage_dir $::env(FLOW_DIR)/global_place

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/scan_swap/scan_swap.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

file mkdir $stage_dir
write_db $stage_dir/global_place.odb
write_def $stage_dir/global_place.def
