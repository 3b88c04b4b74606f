set stage_dir $::env(FLOW_DIR)/cts

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/detail_place/detail_place.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/clock_nets.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock muxes beside their pins, so that each tree starts at the block edge
foreach domain {smp fec ahb} {
    set mux [$block findInst u_clk_${domain}_mux.u_mux]
    set pin [[$block findBTerm clk_$domain] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [[$mux getMaster] getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$mux getMaster] getHeight], [$pin yMin]))}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    replace_cell [get_cells [$mux getName]] $::env(CTS_MUX_CELL)
}

# scan_clk reaches the muxes over new buffers, laid after the trees, so the ones from placement go
set scan_buffers [scan_clock_buffers $block]
if {[llength $scan_buffers]} {
    remove_buffers {*}$scan_buffers
}

# clk_smp trunk: from the mux along the middle band to the centre of the sinks, a buffer beside the mux and
# others evenly spaced at most a step apart; the last one drives the net on which the tree is built
set mux [$block findInst u_clk_smp_mux.u_mux]
lassign [sink_centre $block [[$mux findITerm X] getNet]] centre_x centre_y
lassign [inst_centre $mux] mux_x mux_y
set length [expr {abs($centre_y - $mux_y) + abs($centre_x - $mux_x)}]
set count [expr {max(1, int(ceil($length / double($::env(CTS_TRUNK_STEP) * $micron))))}]
set points {}
for {set index 0} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    set rise [expr {abs($centre_y - $mux_y)}]
    if {$along <= $rise} {
        set y [expr {$mux_y + ($centre_y > $mux_y ? $along : -$along)}]
        lappend points [list $mux_x [expr {round($y)}]]
    } else {
        set x [expr {$mux_x + ($centre_x > $mux_x ? 1 : -1) * ($along - $rise)}]
        lappend points [list [expr {round($x)}] $centre_y]
    }
}
set net [[$mux findITerm X] getNet]
set trunk {}
foreach point $points {
    lassign $point x y
    set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net [$net getName] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name clk_smp_trunk -net_name clk_smp_trunk]
    set inst [$block findInst [get_name $buffer]]
    lappend trunk $inst
    set net [[$inst findITerm X] getNet]
}
set_dont_touch [get_cells {u_clk_smp_mux.u_mux u_clk_fec_mux.u_mux u_clk_ahb_mux.u_mux}]
set_dont_touch [lmap inst $trunk { get_cells [$inst getName] }]
set smp_root [$net getName]
puts [format "cts: clk_smp trunk of %d buffers from %.1f %.1f to the sink centre %.1f %.1f" [llength $trunk] \
    [expr {$mux_x / double($micron)}] [expr {$mux_y / double($micron)}] \
    [expr {$centre_x / double($micron)}] [expr {$centre_y / double($micron)}]]

set copies [split_clock_gates $block $::env(CTS_GATE_FANOUT)]
puts "cts: $copies copies of clock gates"

# the tree builder would move the muxes and gates toward the sinks: they are legalized where they stand and
# held there while it runs
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set muxes [lmap domain {smp fec ahb} { $block findInst u_clk_${domain}_mux.u_mux }]
foreach mux $muxes {
    $mux setPlacementStatus FIRM
}

# the muxes sit at the pins and the trunk is built, so the nets up to the trunk's end get no tree of their own
set trunk_nets [lmap inst $trunk { [[$inst findITerm A] getNet] getName }]
set_cts_config -skip_nets [concat {clk_smp clk_fec clk_ahb} $trunk_nets]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none -no_gate_clones

foreach mux $muxes {
    $mux setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

file mkdir $stage_dir
report_cts -out_file $stage_dir/cts.rpt
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
