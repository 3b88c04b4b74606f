create_clock -name clk_fec -period 11.904 [get_ports clk_fec]
set_clock_uncertainty -setup 0.357 [get_clocks clk_fec]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fec]
