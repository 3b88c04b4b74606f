set stage_dir $::env(FLOW_DIR)/stitch

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/global_place/global_place.odb
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

source flow/clock_domain.tcl
proc first_stage {flop} {
    regexp {\.stage1(\$|$)} [$flop getName]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst [domain_of $inst] $x $y]
    }
}
set unknown [llength [lsearch -all -index 1 $flops none]]
if {$unknown} {
    error "stitch: $unknown scan flops reach no clock mux"
}

# serpentine order: bands of rows, alternately west-east and east-west; upward, or downward with reverse
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops band upward} {
    set keyed {}
    foreach flop $flops {
        set row [expr {[lindex $flop 3] / $band}]
        set x [expr {$row % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
        lappend keyed [list $row $x $flop]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    if {!$upward} {
        set ordered [lreverse $ordered]
    }
    return $ordered
}

# stripes of equal flop count from west to east, one chain each: clk_smp flops of the stripe's west half go
# north, the other domains follow, and the east half's clk_smp flops come back south to the scan pins
set by_x [lsort -integer -index 2 $flops]
set total [llength $by_x]
set stripes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    lappend stripes [lrange $by_x $first $last]
}

# a flop alone in its domain within a stripe would stand between two lockup latches, which a synchronizer's first
# stage must not feed; it moves to the neighbouring stripe with more of its domain, and that stripe gives the
# clk_smp flop nearest to the boundary in exchange
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach domain {clk_fec clk_ahb} {
        set lone [lsearch -all -index 1 [lindex $stripes $chain] $domain]
        if {[llength $lone] != 1} {
            continue
        }
        set best -1
        foreach other [list [expr {$chain - 1}] [expr {$chain + 1}]] {
            if {$other < 0 || $other >= $chains} {
                continue
            }
            set count [llength [lsearch -all -index 1 [lindex $stripes $other] $domain]]
            if {$count > 1 && ($best < 0 || $count > $best_count)} {
                set best $other
                set best_count $count
            }
        }
        if {$best < 0} {
            continue
        }
        set flop [lindex $stripes $chain [lindex $lone 0]]
        set giving [lsearch -all -index 1 [lindex $stripes $best] clk_smp]
        set index [expr {$best > $chain ? [lindex $giving 0] : [lindex $giving end]}]
        set returned [lindex $stripes $best $index]
        lset stripes $chain [lreplace [lindex $stripes $chain] [lindex $lone 0] [lindex $lone 0] $returned]
        lset stripes $best [lreplace [lindex $stripes $best] $index $index $flop]
        puts "stitch: [[lindex $flop 0] getName] moves from chain $chain to chain $best"
    }
}

set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lindex $stripes $chain]
    set main [lsearch -all -inline -index 1 $stripe clk_smp]
    set middle [expr {[llength $main] / 2}]
    set main [lsort -integer -index 2 $main]
    set order [serpentine [lrange $main 0 [expr {$middle - 1}]] $band 1]
    foreach domain {clk_fec clk_ahb} {
        lappend order {*}[serpentine [lsearch -all -inline -index 1 $stripe $domain] $band 1]
    }
    lappend order {*}[serpentine [lrange $main $middle end] $band 0]

    # ends on clk_smp registers that are no synchronizer's first stage
    foreach end {0 end} {
        set flop [lindex $order $end]
        if {[lindex $flop 1] eq "clk_smp" && ![first_stage [lindex $flop 0]]} {
            continue
        }
        set candidates [lsearch -all -index 1 $order clk_smp]
        if {$end eq "end"} {
            set candidates [lreverse $candidates]
        }
        foreach index $candidates {
            if {![first_stage [lindex $order $index 0]]} {
                set flop [lindex $order $index]
                set order [lreplace $order $index $index]
                if {$end eq "end"} {
                    lappend order $flop
                } else {
                    set order [linsert $order 0 $flop]
                }
                break
            }
        }
    }

    # a domain hop's lockup latch would be a second load on a synchronizer's first stage, so such a stage trades
    # places with the flop before it in its domain
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set flop [lindex $order $index]
        if {[lindex $order [expr {$index + 1}] 1] eq [lindex $flop 1] || ![first_stage [lindex $flop 0]]} {
            continue
        }
        set before [lindex $order [expr {$index - 1}]]
        if {[lindex $before 1] ne [lindex $flop 1] || [first_stage [lindex $before 0]]} {
            error "stitch: [[lindex $flop 0] getName] ends a domain run of chain $chain and cannot trade places"
        }
        set order [lreplace $order [expr {$index - 1}] $index $flop $before]
        puts "stitch: chain $chain, [[lindex $flop 0] getName] moved off the domain hop"
    }
    lappend chain_lists $order
}

# stitch; a domain hop passes a negative-level latch on the launching clock, which holds the bit for half a cycle
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_lists $chain]
    set source [$block findNet "scan_in\[$chain\]"]
    set source_domain clk_smp
    set previous NULL
    foreach flop $order {
        lassign $flop inst domain x y
        if {$previous ne "NULL" && $domain ne $source_domain} {
            set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            set latched [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$lockup findITerm D] connect $source
            [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$lockup findITerm Q] connect $latched
            lassign [centre $previous] px py
            $lockup setLocation $px $py
            $lockup setPlacementStatus PLACED
            set source $latched
            incr lockups
        }
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_[$inst getId]_q]
            $output connect $net
        }
        set source [$output getNet]
        set source_domain $domain
        set previous $inst
    }

    # scan_out was tied low in the RTL: its tie logic goes, and a buffer drives it from the last flop
    set port_net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            while {$driver ne "NULL"} {
                set next NULL
                set loads 0
                foreach other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set loads [expr {$loads + [llength [[$other getNet] getITerms]] - 1 + [llength [[$other getNet] getBTerms]]}]
                    }
                }
                if {$loads > 0} break
                foreach other [$driver getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        set next [driver_of [$other getNet]]
                    }
                }
                odb::dbInst_destroy $driver
                set driver [expr {$next eq "NULL" ? "NULL" : [$next getInst]}]
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
    lassign [centre $previous] px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set domains {}
    foreach flop $order {
        dict incr domains [lindex $flop 1]
    }
    puts "stitch: chain $chain, [llength $order] flops ($domains), from [[lindex $order 0 0] getName] to [$previous getName]"
}
global_connect
puts "stitch: $lockups lockup latches"

file mkdir $stage_dir
write_db $stage_dir/stitch.odb
write_def $stage_dir/stitch.def
