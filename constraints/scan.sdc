# south, tester; the chains start and end on clk_smp registers
set_input_delay {*}[at_mean_arrival $scan_clock] -max 10.000 [get_ports scan_in[*]]
set_input_delay {*}[at_mean_arrival $scan_clock] -min 0.000 [get_ports scan_in[*]]
set_output_delay {*}[at_mean_arrival $scan_clock] -max 10.000 [get_ports scan_out[*]]
set_output_delay {*}[at_mean_arrival $scan_clock] -min 0.000 [get_ports scan_out[*]]
