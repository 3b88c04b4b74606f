set corner $::env(CORNER)
dict set libraries ss_100C_1v60 [list $::env(SLOW_LIB) max]
dict set libraries tt_025C_1v80 [list $::env(TYPICAL_LIB) nom]
dict set libraries ff_n40C_1v95 [list $::env(FAST_LIB) min]
lassign [dict get $libraries $corner] library rc

read_liberty $library
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_DIR)/$rc.spef
source flow/clock_nets.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set output [open $::env(REPORT) w]

# insertion delay and skew: the arrival at each sequential sink is taken midway between its early and late
# arrival, derates included; the insertion delay is their mean and the skew their spread
proc sink_arrivals {mux clock} {
    set arrivals {}
    foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            error "clock report: [get_full_name $pin] has no arrival of $clock"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
    return $arrivals
}

proc spread {arrivals} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    list $mean $earliest $latest [expr {$latest - $earliest}]
}

set failed 0
puts $output [format "%-13s %-8s %6s %9s %9s %9s %9s %s" corner clock sinks insertion earliest latest skew result]

# scan shift: scan_clk runs all three trees, so its skew is the spread over every sink of the three together
if {$mode eq "shift"} {
    set skew_limit 0.8
    set all {}
    foreach domain {smp fec ahb} {
        set arrivals [sink_arrivals [$block findInst u_clk_${domain}_mux.u_mux] scan_clk]
        lassign [spread $arrivals] mean earliest latest skew
        puts $output [format "%-13s %-8s %6d %9.3f %9.3f %9.3f %9.3f %s" $corner scan_clk [llength $arrivals] $mean \
            $earliest $latest $skew "clk_$domain tree"]
        set all [concat $all $arrivals]
    }
    lassign [spread $all] mean earliest latest skew
    set result pass
    if {$skew > $skew_limit} {
        set result "FAIL (limit $skew_limit ns)"
        set failed 1
    }
    puts $output [format "%-13s %-8s %6d %9.3f %9.3f %9.3f %9.3f %s" $corner scan_clk [llength $all] $mean \
        $earliest $latest $skew $result]
    close $output
    exit $failed
}

set limits {clk_smp {3.5 0.6} clk_fec {3.5 0.8} clk_ahb {4.0 0.8}}
set domain_of [dict create]
foreach domain {smp fec ahb} {
    set clock clk_$domain
    set mux [$block findInst u_clk_${domain}_mux.u_mux]
    foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
        dict set domain_of [[$iterm getInst] getName] $clock
    }
    set arrivals [sink_arrivals $mux $clock]
    lassign [spread $arrivals] mean earliest latest skew
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set result pass
    if {$mean > $insertion_limit || $skew > $skew_limit} {
        set result "FAIL (limits $insertion_limit and $skew_limit ns)"
        set failed 1
    }
    puts $output [format "%-13s %-8s %6d %9.3f %9.3f %9.3f %9.3f %s" $corner $clock [llength $arrivals] $mean \
        $earliest $latest $skew $result]
}

# logic-free hops of the shift registers: a register whose D is driven straight by another register's Q of the
# same tree, with the share of hops whose two registers hang on one clock net and the skew between their arrivals
set hops 0
set shared 0
set worst 0.0
set over 0
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    set clock [$inst findITerm CLK]
    if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set driver NULL
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
        continue
    }
    set launch_clock [[$driver getInst] findITerm CLK]
    if {$launch_clock eq "NULL" || [$launch_clock getNet] eq "NULL"} {
        continue
    }
    set launch_name [[$driver getInst] getName]
    if {![dict exists $domain_of $launch_name] || ![dict exists $domain_of [$inst getName]]
        || [dict get $domain_of $launch_name] ne [dict get $domain_of [$inst getName]]} {
        continue
    }
    set capture [get_pins [$inst getName]/CLK]
    set launch [get_pins [[$driver getInst] getName]/CLK]
    set skew [expr {([get_property $launch arrival_min_rise] + [get_property $launch arrival_max_rise] \
        - [get_property $capture arrival_min_rise] - [get_property $capture arrival_max_rise]) / 2}]
    incr hops
    if {[$launch_clock getNet] eq [$clock getNet]} {
        incr shared
    }
    set worst [expr {max($worst, abs($skew))}]
    if {abs($skew) > $::env(LOCAL_SKEW_LIMIT)} {
        incr over
    }
}
puts $output [format "%-13s shift-register hops %d, %.1f%% on a shared clock net, local skew up to %.3f ns, %d over %.2f ns" \
    $corner $hops [expr {100.0 * $shared / max(1, $hops)}] $worst $over $::env(LOCAL_SKEW_LIMIT)]

# hold buffers: the cells that hold repair added, named so by the flow, over the standard-cell area
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold_* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100 * $hold_area / $cell_area}]
set result [expr {$share < 8.0 ? "pass" : "FAIL (limit 8%)"}]
if {$share >= 8.0} {
    set failed 1
}
puts $output [format "%-13s hold buffers %d cells, %.1f um2 of %.1f um2 standard cells, %.2f%% %s" $corner \
    $hold_cells $hold_area $cell_area $share $result]
close $output
exit $failed
