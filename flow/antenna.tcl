set stage_dir $::env(FLOW_DIR)/antenna

set database $::env(FLOW_DIR)/global_route/global_route.odb
set clock_tree_built 1
source flow/scenes.tcl

source flow/antenna_model.tcl

# the global route stage repaired the antennas; what is left is counted here, on the routes that detailed routing
# takes as its guides
set remaining [check_antennas]
puts "antenna: $remaining nets left over"

file mkdir $stage_dir
write_db $stage_dir/antenna.odb
