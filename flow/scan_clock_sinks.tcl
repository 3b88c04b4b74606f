# earliest and latest arrival of scan_clk over every sink of a tree, slow corner, shift mode, each taken midway
# between its early and late arrival
proc scan_window {mux} {
    set arrivals {}
    foreach iterm [clock_sinks [[$mux findITerm X] getNet]] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text {report_arrival -scene shift_ss_100C_1v60 -digits 4 $pin}
        if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "scan clock: [get_full_name $pin] has no arrival of scan_clk"
        }
        lappend arrivals [expr {($early + $late) / 2}]
    }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc window_middle {window} {
    expr {([lindex $window 0] + [lindex $window 1]) / 2}
}

# cells and nets from the scan_clk pin up to the clock muxes
proc scan_path {block muxes} {
    set cells {}
    set nets {}
    set todo [list [[$block findBTerm scan_clk] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [lsearch -exact $muxes $inst] >= 0
                || [string match *diode* [[$inst getMaster] getName]]} {
                continue
            }
            if {![passes_clock [$inst getMaster]]} {
                error "scan clock: [$inst getName] on the scan_clk path is not a buffer or an inverter"
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    list $cells $nets
}

# scan_clk runs from its south pin to each clock mux over its own buffer chain, whose first buffer stands at the
# pin and the others a step apart. The inverter pairs that placement's repair left on scan_clk go first: left in
# place, an inv_2 drove the chains' 1200 um wires at 2 ns of slew, and the slew repair after the balance then took
# up to 2.6 ns off one tree.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set muxes {}
foreach domain {smp fec ahb} {
    lappend muxes [$block findInst u_clk_${domain}_mux.u_mux]
}
unset_dont_touch [get_cells u_clk_*_mux.u_mux]
set port_net [[$block findBTerm scan_clk] getNet]
lassign [scan_path $block $muxes] old_cells old_nets
foreach mux $muxes {
    set input [$mux findITerm A1]
    $input disconnect
    $input connect $port_net
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    if {$net ne $port_net && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan clock: [llength $old_cells] cells of placement's repair taken off scan_clk"

set port_box [[$block findBTerm scan_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set step [expr {$::env(CTS_TRUNK_STEP) * $micron}]
foreach domain {smp fec ahb} {
    set mux [$block findInst u_clk_${domain}_mux.u_mux]
    set load [get_pins u_clk_${domain}_mux.u_mux/A1]
    lassign [inst_centre $mux] x y
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set index 0} {$index <= $count} {incr index} {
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

estimate_parasitics -placement

# the trees differ in depth, so the earlier ones get cells ahead of their mux until the middle of each tree's window
# of sink arrivals meets that of the latest tree: delay cells while it falls short by more than SCAN_CLOCK_BALANCE
# and none that passes it, then clock buffers, which add about a third as much, up to the one that comes nearest.
# The spread over all sinks is then that of the widest tree. Functional crossings are timed in shift mode and would
# otherwise need hold buffers.
proc pad_tree {domain mux cell shortfall_limit overshoot_limit target} {
    upvar window($domain) window
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set added 0
    while {[window_middle $window] < $target - $shortfall_limit} {
        lassign [inst_centre $mux] x y
        set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [$mux getName]/A1] \
            -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name scan_clk_${domain}_delay -net_name scan_clk_${domain}_delay]
        estimate_parasitics -placement
        set before $window
        set window [scan_window $mux]
        if {[window_middle $window] - $target > $overshoot_limit * ($target - [window_middle $before])} {
            remove_buffers [get_name $pad]
            estimate_parasitics -placement
            set window $before
            break
        }
        incr added
    }
    return $added
}

set trees [concat {*}[lmap domain {smp fec ahb} mux $muxes { list $domain $mux }]]
foreach {domain mux} $trees {
    set window($domain) [scan_window $mux]
}
set target [tcl::mathfunc::max {*}[lmap {domain mux} $trees { window_middle $window($domain) }]]
foreach {domain mux} $trees {
    set delays [pad_tree $domain $mux $::env(SCAN_CLOCK_DELAY_CELL) $::env(SCAN_CLOCK_BALANCE) 0 $target]
    set buffers [pad_tree $domain $mux $::env(CTS_TRUNK_CELL) 0 1 $target]
    lassign $window($domain) earliest latest
    puts [format "scan clock: %s tree from %.3f to %.3f ns, %d delay cells and %d buffers" $domain $earliest $latest \
        $delays $buffers]
}

# the chains are kept as balanced: later repairs neither buffer their nets nor resize their cells
lassign [scan_path $block $muxes] chain_cells chain_nets
set_dont_touch [get_nets [lmap net $chain_nets { $net getName }]]
set_dont_touch [get_cells [lmap inst [concat $chain_cells $muxes] { $inst getName }]]
puts "scan clock: [llength $chain_cells] cells and [llength $chain_nets] nets from the pin to the muxes"
