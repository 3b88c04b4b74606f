set database $::env(DATABASE)
set spef_dir $::env(SPEF_DIR)
set sdc $::env(SDC)
set report $::env(REPORT)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $database

# functional mode at the three corners on the extracted parasitics
set clock_tree_built 1
read_sdc -mode func $sdc
set corners [list ss_100C_1v60 $::env(SLOW_LIB) max tt_025C_1v80 $::env(TYPICAL_LIB) nom ff_n40C_1v95 $::env(FAST_LIB) min]
foreach {corner lib rc} $corners {
    read_spef -name $rc $spef_dir/$rc.spef
    define_scene func_$corner -mode func -liberty [concat [list $lib] $::env(MACRO_LIBS)] -spef $rc
}

# worst recovery and removal slack from the pin, per scene; a bound set by set_max_delay is no clocked check
# and is left out
set output [open $report w]
puts $output [format "%-20s %8s %13s %12s  %s" scene checks recovery_ns removal_ns worst_endpoints]
set failures {}
foreach {corner lib rc} $corners {
    set scene func_$corner
    set worst [dict create recovery {} removal {}]
    set names [dict create recovery - removal -]
    set checks 0
    set ends [find_timing_paths -from [get_ports rst_ahb_n] -path_delay min_max -scenes $scene \
        -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set role [$end check_role]
        if {$role ni {recovery removal} || [$end is_path_delay]} {
            continue
        }
        incr checks
        set slack [expr {[$end slack] * 1e9}]
        set least [dict get $worst $role]
        if {$least eq "" || $slack < $least} {
            dict set worst $role $slack
            dict set names $role [get_full_name [$end pin]]
        }
    }

    set columns {}
    foreach role {recovery removal} {
        set slack [dict get $worst $role]
        if {$slack eq ""} {
            lappend failures "$scene has no $role check from rst_ahb_n"
            lappend columns missing
        } else {
            if {$slack < 0} {
                lappend failures [format "%s %s slack %.3f ns at %s" $scene $role $slack [dict get $names $role]]
            }
            lappend columns [format %.3f $slack]
        }
    }
    puts $output [format "%-20s %8d %13s %12s  %s, %s" $scene $checks {*}$columns \
        [dict get $names recovery] [dict get $names removal]]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts $output "reset-timing: FAIL $failure"
    }
} else {
    puts $output "reset-timing: PASS recovery and removal from rst_ahb_n met in func at ss, tt and ff"
}
close $output

set input [open $report]
puts [read $input]
close $input
