set stage_dir $::env(FLOW_DIR)/cts_repair

set database $::env(FLOW_DIR)/cts/cts.odb
set clock_tree_built 1
source flow/scenes.tcl
source flow/clock_nets.tcl
source flow/hold.tcl
source flow/scan_enable.tcl
source flow/slack.tcl
source $::env(SCAN_CLOCK_SCRIPT)

# a buffer at each port that meets logic; then slew, load and fanout, the scan_mode and scan_en trees included,
# since the clock muxes moved and the gate copies added loads; then setup in both modes at every corner
buffer_ports
lift_scan_enable
estimate_parasitics -placement
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# hold in both modes at every corner
set added [repair_hold hold_cts]
puts "cts repair: $added hold cells"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
file mkdir $stage_dir
report_scenes $stage_dir/slack.rpt
write_db $stage_dir/cts_repair.odb
write_def $stage_dir/cts_repair.def
