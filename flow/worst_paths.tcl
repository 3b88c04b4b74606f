set mode $::env(MODE)
set corner $::env(CORNER)
dict set libraries ss_100C_1v60 [list $::env(SLOW_LIB) max]
dict set libraries tt_025C_1v80 [list $::env(TYPICAL_LIB) nom]
dict set libraries ff_n40C_1v95 [list $::env(FAST_LIB) min]
lassign [dict get $libraries $corner] library rc

read_liberty $library
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DIR)/$::env(DESIGN_TOP).odb

# parasitics ahead of the constraints, so that the port budgets take their reference pin from the routed clock
# arrival, and again after them, because a load set later is timed wrongly until they are read
read_spef $::env(FINAL_DIR)/$rc.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/$rc.spef

source flow/clock_nets.tcl

set prefix $::env(PATHS_DIR)/${mode}_$corner

# worst paths, one per endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format json > ${prefix}_setup.json
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format json > ${prefix}_hold.json

set output [open ${prefix}_slack.txt w]
puts $output [format "%s %s %.4f %.4f" $mode $corner [worst_slack -max] [worst_slack -min]]
close $output

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# clock domain of each register, taken from its tree as in the clock report
set domain_of [dict create]
foreach domain {smp fec ahb} {
    set mux [$block findInst u_clk_${domain}_mux.u_mux]
    foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
        dict set domain_of [[$iterm getInst] getName] clk_$domain
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# mean of the early and late clock arrival, as the clock report takes it
proc clock_arrival {name} {
    set pin [get_pins $name/CLK]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# logic-free hops, a flop input driven by the Q of another through buffers and delay cells only. The timer keeps
# the hold checks of both inputs of a scan flop in either mode, so D and SCD are listed in both.
set flop_cells {__sdf[a-z]+_[0-9]+$}
set buffer_cells {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set output [open ${prefix}_hops.txt w]
puts $output [join {launch capture pin domain shared buffers hold_cells launch_latency capture_latency hold_slack \
    distance} "\t"]
foreach inst [$block getInsts] {
    if {![regexp $flop_cells [[$inst getMaster] getName]]} {
        continue
    }
    foreach data_pin {D SCD} {
        set data [$inst findITerm $data_pin]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        set buffers 0
        set hold_cells {}
        set driver [driver_of [$data getNet]]
        while {$driver ne "NULL" && [regexp $buffer_cells [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            incr buffers
            if {[string match hold_* [$buffer getName]]} {
                set master [$buffer getMaster]
                lappend hold_cells [format %s=%.3f [$buffer getName] \
                    [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]]
            }
            set driver [driver_of [[$buffer findITerm A] getNet]]
        }
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"
            || ![regexp $flop_cells [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set launch [$driver getInst]
        set launch_name [$launch getName]
        set capture_name [$inst getName]
        set launch_domain [expr {[dict exists $domain_of $launch_name] ? [dict get $domain_of $launch_name] : "none"}]
        set capture_domain [expr {[dict exists $domain_of $capture_name] ? [dict get $domain_of $capture_name] : "none"}]
        set domain [expr {$launch_domain eq $capture_domain ? $launch_domain : "$launch_domain>$capture_domain"}]
        set shared [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
        set slack [get_property [get_pins $capture_name/$data_pin] slack_min]
        lassign [inst_centre $launch] launch_x launch_y
        lassign [inst_centre $inst] capture_x capture_y
        set distance [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / $micron}]
        puts $output [join [list $launch_name $capture_name $data_pin $domain $shared $buffers \
            [expr {[llength $hold_cells] ? [join $hold_cells ,] : "-"}] [format %.4f [clock_arrival $launch_name]] \
            [format %.4f [clock_arrival $capture_name]] $slack [format %.1f $distance]] "\t"]
    }
}
close $output
