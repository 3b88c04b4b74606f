set other_mode_inputs [get_ports $other_mode_ports -filter "direction == input"]
set other_mode_outputs [get_ports $other_mode_ports -filter "direction == output"]

# ports of the other mode: a bound of one period of this mode's clock, and no hold requirement, since nothing
# samples them in this mode
set_max_delay $other_mode_bound -ignore_clock_latency -from $other_mode_inputs
set_false_path -hold -from $other_mode_inputs
set_max_delay $other_mode_bound -ignore_clock_latency -to $other_mode_outputs
set_false_path -hold -to $other_mode_outputs
