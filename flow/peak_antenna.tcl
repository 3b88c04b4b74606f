set stage_dir $::env(FLOW_DIR)/fill

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/reconnect/route.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file mkdir $stage_dir
set start_count [llength [$block getInsts]]

# no diode or load gate can be added, so a violation is cured by metal bridges alone, on the changed nets, with
# every other net's wires held as in the route stage
set before [check_antennas -report_file $stage_dir/antenna_before.rpt]
puts "antenna: $before violations after the route"
if {$before > 0} {
    set input [open $::env(FLOW_DIR)/reconnect/changed_nets.txt]
    set changed [dict create]
    foreach name [split [string trim [read $input]] \n] {
        dict set changed $name 1
    }
    close $input
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $changed [$net getName]] && ![$net isSpecial]} {
            $net setSpecial
            lappend held $net
        }
    }
    detailed_route -bridge_antennas -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -verbose 1 -no_timing
    foreach net $held {
        $net clearSpecial
    }
    puts "antenna: [file size $stage_dir/violations.rpt] bytes of routing violations left"
}
set after [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna: $after violations left"
if {[llength [$block getInsts]] != $start_count} {
    error "antenna: [expr {[llength [$block getInsts]] - $start_count}] cells were added"
}

# the fill of the start stays: no cell is moved, so the database goes on to the final views as it is
write_db $stage_dir/fill.odb
