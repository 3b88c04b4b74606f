set stage_dir $::env(FLOW_DIR)/eco

set database $::env(ECO_START)
set clock_tree_built 1
source flow/scenes.tcl
source flow/slack.tcl

file mkdir $stage_dir
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.max.calibre
report_scenes $stage_dir/slack_start.rpt

# cells of the start and their places, to keep them where they are
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# the new logic, from the cone list of the resynthesized netlist
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "functional eco: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc target_net {block words} {
    if {[lindex $words 0] eq "new"} {
        return [$block findNet [lindex $words 1]]
    }
    set net [[find_iterm [find_inst $block [lindex $words 1]] [lindex $words 2]] getNet]
    if {$net eq "NULL"} {
        error "functional eco: [lrange $words 1 2] drives no net"
    }
    return $net
}

set db [ord::get_db]
set new_cells {}
set changed_nets [dict create]
set old_data_nets {}
set input [open $::env(ECO_CONE)]
while {[gets $input line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            set master [$db findMaster [lindex $words 2]]
            if {$master eq "NULL"} {
                error "functional eco: no cell [lindex $words 2]"
            }
            lappend new_cells [odb::dbInst_create $block $master [lindex $words 1]]
        }
        connect {
            set net [target_net $block [lrange $words 3 end]]
            [find_iterm [find_inst $block [lindex $words 1]] [lindex $words 2]] connect $net
            dict set changed_nets [$net getName] 1
        }
        register {
            set iterm [find_iterm [find_inst $block [lindex $words 1]] [lindex $words 2]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend old_data_nets [$old getName]
                $iterm disconnect
            }
            set net [target_net $block [lrange $words 3 end]]
            $iterm connect $net
            dict set changed_nets [$net getName] 1
        }
        default {
            error "functional eco: cannot read '$line'"
        }
    }
}
close $input
puts "functional eco: [llength $new_cells] cells and [llength $old_data_nets] register inputs from the cone list"

# the old logic that fed only those inputs; an antenna diode alone keeps no net alive
proc is_load {iterm} {
    if {![$iterm isInputSignal]} {
        return 0
    }
    expr {![regexp {__diode_} [[[$iterm getInst] getMaster] getName]]}
}

proc is_logic {inst} {
    set name [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && ![regexp {__(s?df|s?edf|dl|conb|tap|fill|decap|diode)} $name]}
}

set removed_cells {}
set removed_nets 0
set todo $old_data_nets
while {[llength $todo]} {
    set net [$block findNet [lindex $todo 0]]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    set live 0
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            set live 1
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$live} {
        continue
    }
    foreach driver $drivers {
        if {![is_logic $driver]} {
            set live 1
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set live 1
            }
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $drivers $inst] < 0} {
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend todo [[$iterm getNet] getName]
                dict set changed_nets [[$iterm getNet] getName] 1
            }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "functional eco: [llength $removed_cells] cells and $removed_nets nets of the old logic removed"
set output [open $stage_dir/removed_cells.txt w]
puts $output [join [lsort $removed_cells] \n]
close $output
global_connect

# each new cell starts at the mean of the placed pins that it drives, found from the registers backwards, and is
# then legalized with every start cell locked in its place; the far inputs of the cone then take one long wire each,
# as they did before the change
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set pass 0} {$pass < [llength $new_cells] && [dict size $placed] < [llength $new_cells]} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set load [$other getInst]
                if {![$other isInputSignal] || $load eq $inst} {
                    continue
                }
                if {[dict exists $start_cells [$load getName]] || [dict exists $placed [$load getName]]} {
                    lassign [pin_centre $other] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "functional eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells drive no placed cell"
}

proc lock_start {block start_cells} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start {block start_cells} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $start_cells $name]
        }
    }
}

lock_start $block $start_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
unlock_start $block $start_cells
write_db $stage_dir/eco_place.odb

# the start's cells and signal nets are left to the router alone, so repairs can only size and buffer the new
# logic; the marks are taken off again before the database is written
set touchable_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touchable_cells $inst
    }
}
set touchable_nets {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $changed_nets [$net getName]]
        && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend touchable_nets $net
    }
}

# wires of every net whose pins changed are routed again
proc route_changed {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

set rerouted [route_changed $block [dict keys $changed_nets]]
puts "functional eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# slew and load of the new wires, repaired on their extracted parasitics until none is left; only new cells and
# the changed nets may take buffers or new sizes
set round 1
while {1} {
    extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.max.calibre
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts "functional eco: before round $round, $slews slew and $loads load violations on the extracted wires"
    if {$slews + $loads == 0} {
        break
    }
    report_check_types -max_slew -max_capacitance -violators
    if {$round > $::env(ECO_ROUNDS)} {
        error "functional eco: slew or load violations remain after [expr {$round - 1}] rounds"
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    set touched {}
    foreach inst $added {
        $inst rename ${::env(ECO_CELL_PREFIX)}_buffer_${round}_[llength $touched]
        lappend touched [$inst getName]
    }
    set renamed {}
    foreach net [$block getNets] {
        if {![dict exists $nets_before [$net getName]]} {
            lappend renamed $net
        }
    }
    set changed {}
    foreach net $renamed {
        $net rename ${::env(ECO_CELL_PREFIX)}_net_${round}_[llength $changed]
        lappend changed [$net getName]
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend changed [[$iterm getNet] getName]
            }
        }
    }
    puts "functional eco: round $round added [llength $added] buffers"
    lock_start $block $start_cells
    detailed_placement
    check_placement -verbose
    unlock_start $block $start_cells
    incr rerouted [route_changed $block [lsort -unique $changed]]
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/violations_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    incr round
}

foreach inst $touchable_cells {
    $inst setDoNotTouch 0
}
foreach net $touchable_nets {
    $net setDoNotTouch 0
}
global_connect
report_scenes $stage_dir/slack_routed.rpt
foreach scene {func_ss_100C_1v60 func_tt_025C_1v80 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_tt_025C_1v80 shift_ff_n40C_1v95} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        error "functional eco: negative slack in $scene after the route"
    }
}
set remaining [check_antennas -report_file $stage_dir/antenna.rpt]
puts "functional eco: $remaining antenna violations"

write_db $stage_dir/eco.odb
