# worst slack of one mode at one corner on the extracted parasitics, in a session with only that corner loaded, as
# the sign-off command times it: with the three corners in one session, hold at tt and ff read 8 to 14 ps better on
# the routed design of 78043dd, since the corners' clock arrivals mix
set stage_dir $::env(FLOW_DIR)/final
set mode $::env(MODE)
set corner $::env(CORNER)
dict set libraries ss_100C_1v60 [list $::env(SLOW_LIB) max]
dict set libraries tt_025C_1v80 [list $::env(TYPICAL_LIB) nom]
dict set libraries ff_n40C_1v95 [list $::env(FAST_LIB) min]
lassign [dict get $libraries $corner] library rc

read_liberty $library
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $stage_dir/$::env(DESIGN_TOP).odb

# parasitics ahead of the constraints, so that the port budgets take their reference pin from the routed clock
# arrival, and again after them, because a load set later is timed wrongly until they are read
read_spef $stage_dir/$rc.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/$rc.spef

set output [open $::env(OUTPUT) w]
puts $output [format "%-22s %9.3f %10.3f %9.3f %10.3f" ${mode}_$corner [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
close $output
if {$corner eq "ss_100C_1v60"} {
    report_checks -path_delay max -group_path_count 5 -digits 3 > $stage_dir/setup_$mode.rpt
}
if {$corner eq "ff_n40C_1v95"} {
    report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_$mode.rpt
}
