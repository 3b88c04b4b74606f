set stage_dir $::env(FLOW_DIR)/global_route

set database $::env(FLOW_DIR)/cts_repair/cts_repair.odb
set clock_tree_built 1
source flow/scenes.tcl
source flow/hold.tcl
source flow/scan_enable.tcl
source flow/slack.tcl

# met1 and met2 lose most to cell pins and rails, met4 to the vertical straps
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
file mkdir $stage_dir
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# repair on the routed estimate, with the routes kept up to date
estimate_parasitics -global_routing
global_route -start_incremental
lift_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set added [repair_hold hold_route]
puts "global route: $added hold cells"

# diodes where the long global routes break the ratios, with a margin for what detailed routing changes. They go
# in within the same session, so that the nets they change are rerouted with the rest around the congestion; a
# later session starting from the saved routes reroutes them in three passes only, which added 70 to 90 tracks.
source flow/antenna_model.tcl
set diodes [repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)]
puts "global route: [llength $diodes] diodes"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes $stage_dir/slack.rpt
write_db $stage_dir/global_route.odb
