# the block's own worst slack in one mode at one corner, for the hand-off check: the timing netlist and the SPEF of
# the corner with the project's constraints, in the same timer and with the same libraries as the check's sessions
# on the hand-off constraints, so that the comparison measures what the plain constraints change. The router's
# timer reads hold up to 7 ps apart from this timer on the same files (shift mode, ss, on 78043dd).
set mode $::env(MODE)
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# parasitics ahead of the constraints, so that the port budgets take their reference pin from the routed clock
# arrival, and again after them, because a load set later is timed wrongly until they are read
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set output [open $::env(OUTPUT) w]
puts $output [format "%-22s %9.3f %10.3f %9.3f %10.3f" ${mode}_$::env(CORNER) [worst_slack -max] \
    [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $output
