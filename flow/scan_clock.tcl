# mean arrival of scan_clk at a sample of a tree's sinks, slow corner, shift mode
proc scan_arrival {mux} {
    set sinks [clock_sinks [[$mux findITerm X] getNet]]
    set step [expr {max(1, [llength $sinks] / 200)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set iterm [lindex $sinks $index]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text {report_arrival -scene shift_ss_100C_1v60 -digits 4 $pin}
        if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$sum / $count}
}

# scan_clk runs from its south pin to each clock mux over its own buffer chain
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm scan_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set step [expr {$::env(CTS_TRUNK_STEP) * $micron}]
set muxes {}
unset_dont_touch [get_cells u_clk_*_mux.u_mux]
foreach domain {smp fec ahb} {
    set mux [$block findInst u_clk_${domain}_mux.u_mux]
    lappend muxes $domain $mux
    set load [get_pins u_clk_${domain}_mux.u_mux/A1]
    lassign [inst_centre $mux] x y
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / double($count)}]
        set rise [expr {abs($y - $port_y)}]
        if {$along <= $rise} {
            set point [list $x [expr {$y + ($port_y > $y ? $along : -$along)}]]
        } else {
            set point [list [expr {$x + ($port_x > $x ? 1 : -1) * ($along - $rise)}] $port_y]
        }
        set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -load_pins $load \
            -location [lmap value $point { expr {$value / double($micron)} }] \
            -buffer_name scan_clk_$domain -net_name scan_clk_$domain]
        set load [get_pins [get_name $buffer]/A]
    }
}

# the trees differ in depth, so the earlier ones get delay cells ahead of their mux until scan_clk reaches every
# tree's sinks together; functional crossings are timed in shift mode and would otherwise need hold buffers
estimate_parasitics -placement
set target 0.0
foreach {domain mux} $muxes {
    set arrival($domain) [scan_arrival $mux]
    set target [expr {max($target, $arrival($domain))}]
}
foreach {domain mux} $muxes {
    set added 0
    while {$arrival($domain) < $target - $::env(SCAN_CLOCK_BALANCE)} {
        lassign [inst_centre $mux] x y
        insert_buffer -buffer_cell $::env(SCAN_CLOCK_DELAY_CELL) -load_pins [get_pins u_clk_${domain}_mux.u_mux/A1] \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name scan_clk_${domain}_delay -net_name scan_clk_${domain}_delay
        estimate_parasitics -placement
        set arrival($domain) [scan_arrival $mux]
        incr added
    }
    puts [format "scan clock: %s tree at %.3f ns, %d delay cells" $domain $arrival($domain) $added]
}
set_dont_touch [get_cells {u_clk_*_mux.u_mux scan_clk_*}]
