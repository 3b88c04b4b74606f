create_clock -name clk_smp -period 12.500 [get_ports clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]
