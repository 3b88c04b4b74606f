# clk_smp: 12.5 ns in the base grade, or the period that CLK_SMP_PERIOD gives (11.904 ns in the 84 MHz grade);
# setup uncertainty is 3% of the period
if {[info exists ::env(CLK_SMP_PERIOD)] && $::env(CLK_SMP_PERIOD) ne ""} {
    set clk_smp_period [format %.3f $::env(CLK_SMP_PERIOD)]
} else {
    set clk_smp_period 12.500
}
create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
set_clock_uncertainty -setup [format %.3f [expr {0.03 * $clk_smp_period}]] [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]
