set stage_dir $::env(FLOW_DIR)/detail_route

set database $::env(FLOW_DIR)/antenna/antenna.odb
set clock_tree_built 1
source flow/scenes.tcl

file mkdir $stage_dir
detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set remaining [check_antennas -report_file $stage_dir/antenna.rpt]
puts "detail route: $remaining antenna violations"

write_db $stage_dir/detail_route.odb
