set mode $::env(MODE)
set corner $::env(CORNER)

# the hand-off views alone: netlist, cell and macro Liberty, parasitics and constraints
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {side path_delay} {setup max hold min} {
    report_checks -path_delay $path_delay -group_path_count 3 -digits 3 > $::env(REPORTS)_$side.rpt
}
set period {}
foreach clock [all_clocks] {
    lappend period [get_property $clock period]
}
set period [tcl::mathfunc::min {*}$period]
puts [format "handoff timing: %s %s setup %.3f hold %.3f period %.3f" $mode $corner $setup $hold $period]
