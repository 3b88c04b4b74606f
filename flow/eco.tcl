set stage_dir $::env(FLOW_DIR)/eco

set database $::env(FLOW_DIR)/detail_route/detail_route.odb
set clock_tree_built 1
source flow/scenes.tcl
source flow/hold.tcl
source flow/scan_enable.tcl
source flow/slack.tcl

# the routed wires at the slow corner's RC, which sets the setup misses that remain
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.max.calibre
file mkdir $stage_dir
report_scenes $stage_dir/slack_before.rpt

# small changes on the routed design: slew and load on the extracted wires, sizing and buffers on the failing
# paths, then hold, and the touched nets routed again; hold is repaired here without margin, since the one set of
# maximum RC makes the fast corner look slower than it is
global_route -start_incremental

# A port's buffer can be taken out by a repair upstream, which then leaves logic on the port's net: rst_fec_n once
# reached a synchronizer's reset pin directly beside a slew buffer. Such loads go behind a buffer of their own, and
# every port net is then left as it is by the repairs below.
set port_loads 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set buffered 0
    set logic {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__diode_} $master]} {
            continue
        } elseif {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|inv|clkinv)_\d+$} $master]} {
            set buffered 1
        } else {
            lappend logic "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$buffered && [llength $logic]} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $logic -buffer_name port_[regsub -all {\W} [$bterm getName] _]
        puts "eco: [llength $logic] loads of port [$bterm getName] moved behind a buffer of their own"
        incr port_loads [llength $logic]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
source flow/clock_nets.tcl
source flow/clock_balance.tcl

lift_scan_enable
# the margins leave room for what rerouting the touched nets adds: without them a repair buffer driving an antenna
# diode came out at 0.88 ns of slew against the 0.75 ns bound
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
hold_scan_enable
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells
set added [repair_hold hold_eco $::env(ECO_HOLD_MARGIN)]
puts "eco: $added hold cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $stage_dir/violations.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# further rounds for the slew and load of the rerouted nets, on their extracted wires, until none is left: a net
# rerouted through a crowded corner once came out 1.2 mm long for 0.2 mm between its pins, at 1.10 ns of slew
set round 2
while {1} {
    extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.max.calibre
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts "eco: before round $round, $slews slew and $loads load violations on the extracted wires"
    if {$slews + $loads == 0} {
        break
    }
    if {$round > $::env(ECO_ROUNDS)} {
        report_check_types -max_slew -max_capacitance -violators
        error "eco: slew or load violations remain after [expr {$round - 1}] rounds"
    }
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/violations_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    incr round
}
set remaining [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $remaining antenna violations"

extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.max.calibre
report_scenes $stage_dir/slack.rpt
write_db $stage_dir/eco.odb
