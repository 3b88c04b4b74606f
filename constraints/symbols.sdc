# east, equalizer and decoder
set symbols [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}[at_mean_arrival $symbols_clock] -max 5.400 $symbols
set_output_delay {*}[at_mean_arrival $symbols_clock] -min 0.000 $symbols
set_input_delay {*}[at_mean_arrival $symbols_clock] -max 5.400 [get_ports sym_ready]
set_input_delay {*}[at_mean_arrival $symbols_clock] -min 0.000 [get_ports sym_ready]
