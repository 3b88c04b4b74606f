set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# libraries: slow corner first, as it sets the units, then the macros
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}

# cells kept out of the logic: clock gates, latches and delay cells appear only where the wrappers place them,
# scan flops only from the scan swap, and flops only in the kinds that the swap knows
set_dont_use $env(DONT_USE_CELLS)

read_rtl -top $top {*}$env(RTL_FILES)

# registers keep their names and copies, so the lane-offset copies survive and the equivalence check pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules are optimised across their borders but keep their cells, so cell names start with the unit's instance
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $env(SDC)

# clock gates and clock muxes stay as instantiated, also where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*"]

synthesize -effort medium -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist -flat -paths $out/$top.v
