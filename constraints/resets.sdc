# reset inputs assert asynchronously and are released through a two-stage synchronizer of their own domain,
# so each is bounded to one period of that domain and has no hold requirement
foreach {port bound} $reset_bounds {
    set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
