# north, burst MAC
set descriptors [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}[at_mean_arrival $descriptors_clock] -max 6.900 $descriptors
set_input_delay {*}[at_mean_arrival $descriptors_clock] -min 0.000 $descriptors
set_output_delay {*}[at_mean_arrival $descriptors_clock] -max 6.900 [get_ports desc_ready]
set_output_delay {*}[at_mean_arrival $descriptors_clock] -min 0.000 [get_ports desc_ready]
