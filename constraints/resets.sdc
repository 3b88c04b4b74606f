# these resets are released asynchronously in func, each into a two-stage synchronizer of its domain, and stay high
# in shift, so each is bounded to the period given with it and has no hold requirement
foreach {port bound} $reset_bounds {
    set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
