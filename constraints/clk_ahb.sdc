create_clock -name clk_ahb -period 20.000 [get_ports clk_ahb]
set_clock_uncertainty -setup 0.600 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ahb]
