# SRAM clock pins and lockup latches hang alone on short branches, and the tree reaches some of them well before
# its registers: the PN table's clk0 arrived 0.27 ns before the mean of clk_smp and set its skew by itself. On the
# routed wires, such a pin that arrives more than CLOCK_EARLY_LIMIT before the mean of its clock's sinks, slow
# corner, gets a clock buffer of its own.
proc sink_arrival {iterm clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text {report_arrival -scene func_ss_100C_1v60 -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "eco: [get_full_name $pin] has no arrival of $clock"
}

set micron [$block getDbUnitsPerMicron]
set balanced 0
foreach domain {smp fec ahb} {
    set clock clk_$domain
    set mux [$block findInst u_clk_${domain}_mux.u_mux]
    set sinks [clock_sinks [[$mux findITerm X] getNet]]
    set step [expr {max(1, [llength $sinks] / 500)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set sum [expr {$sum + [sink_arrival [lindex $sinks $index] $clock]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![string match $::env(LOCKUP_CELL) [$master getName]]} {
            continue
        }
        set reached [sink_arrival $iterm $clock]
        if {$mean - $reached <= $::env(CLOCK_EARLY_LIMIT)} {
            continue
        }
        # the buffer stands beside the pin, so that its input takes the old wire and its output is short
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins $name] -location $location \
            -buffer_name clock_balance -net_name clock_balance
        puts [format "eco: %s of %s at %.3f ns, %.3f ns before the mean, gets a buffer" $name $clock $reached \
            [expr {$mean - $reached}]]
        incr balanced
    }
}
puts "eco: $balanced clock buffers"
