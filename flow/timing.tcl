set mode $::env(MODE)
set report $::env(FLOW_DIR)/detail_place/timing_$mode.rpt

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/detail_place/detail_place.odb
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return (port)
    }
    set inst [file dirname $name]
    if {[string first . $inst] < 0} {
        return (top)
    }
    return [lindex [split $inst .] 0]
}
proc register_of {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Z_]+$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}

set output [open $report w]
puts $output "mode $mode, ss_100C_1v60, ideal clocks, wires estimated from placement"
puts $output [format "%-10s %9s %9s %8s" clock period wns tns]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts $output [format "%-10s %9.3f %9s %8.2f" $name [get_property $clock period] \
        [expr {$worst eq "none" ? $worst : [format %.3f $worst]}] $total]
}

puts $output "\nworst paths"
puts $output [format "%8s  %-14s %-14s %s" slack from to "start -> end"]
set paths [find_timing_paths -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
foreach path [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 9] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $output [format "%8.3f  %-14s %-14s %s -> %s" [get_property $path slack] [unit_of $start] [unit_of $end] \
        [register_of $start] [register_of $end]]
}
close $output

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(FLOW_DIR)/detail_place/paths_$mode.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format json \
    > $::env(FLOW_DIR)/detail_place/paths_$mode.json
