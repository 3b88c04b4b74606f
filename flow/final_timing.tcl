set stage_dir $::env(FLOW_DIR)/final

set database $stage_dir/$::env(DESIGN_TOP).odb
set spef_dir $stage_dir
set clock_tree_built 1
source flow/scenes.tcl
source flow/slack.tcl

report_scenes $stage_dir/slack.rpt
foreach mode {func shift} {
    set_mode $mode
    report_checks -path_delay max -scenes ${mode}_ss_100C_1v60 -group_path_count 5 -digits 3 > $stage_dir/setup_$mode.rpt
    report_checks -path_delay min -scenes ${mode}_ff_n40C_1v95 -group_path_count 5 -digits 3 > $stage_dir/hold_$mode.rpt
}
