# west, converter interface
set samples [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}[at_mean_arrival $samples_clock] -max 5.000 $samples
set_input_delay {*}[at_mean_arrival $samples_clock] -min 0.000 $samples
