set stage_dir $::env(FLOW_DIR)/fill

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/reconnect/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $stage_dir

# no diode can be added, so a violation of the new wires is cured by metal bridges alone
set before [check_antennas -report_file $stage_dir/antenna_before.rpt]
puts "antenna: $before violations after the route"
if {$before > 0} {
    detailed_route -bridge_antennas -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -verbose 1 -no_timing
}
set after [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna: $after violations left"

# the fill of the start stays: no cell is moved, so the database goes on to the final views as it is
write_db $stage_dir/fill.odb
