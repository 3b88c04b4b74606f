# slew, load and slack of one mode at one corner on parasitics extracted from a stage's database, with only that
# corner loaded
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
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "check: ${mode}_$corner setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]],\
    $slews slew and $loads load violations"
report_check_types -max_slew -max_capacitance -violators > $::env(OUTPUT)_limits.rpt
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(OUTPUT)_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(OUTPUT)_hold.rpt

# the slowest transitions on the change's own nets
set worst {}
foreach net [get_nets peak_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend worst [list [get_property $pin slew_max] [get_full_name $pin] [get_full_name $net]]
    }
}
set output [open $::env(OUTPUT)_peak_slews.txt w]
foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 40] {
    puts $output [format "%.3f %s %s" {*}$item]
}
close $output
