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

# clk_smp trunk: an inverter beside the mux drives the run along the middle band, and a second one at the centre of
# the sinks drives the net on which the tree is built. Two inverters cost about half as much as two clock buffers at
# ss, and insert_buffer takes no inverter, so they are placed and connected in the database.
set mux [$block findInst u_clk_smp_mux.u_mux]
lassign [sink_centre $block [[$mux findITerm X] getNet]] centre_x centre_y
lassign [inst_centre $mux] mux_x mux_y
set net [[$mux findITerm X] getNet]
set master [[ord::get_db] findMaster $::env(CTS_TRUNK_INVERTER)]
set driver [$mux findITerm X]
$driver disconnect
set trunk {}
foreach x [list $mux_x $centre_x] y [list $mux_y $centre_y] index {0 1} {
    set inst [odb::dbInst_create $block $master clk_smp_trunk_inverter_$index]
    set input [odb::dbNet_create $block clk_smp_trunk_$index]
    $input setSigType CLOCK
    $driver connect $input
    [$inst findITerm A] connect $input
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend trunk $inst
    set driver [$inst findITerm Y]
}
$driver connect $net
global_connect
set_dont_touch [get_cells {u_clk_smp_mux.u_mux u_clk_fec_mux.u_mux u_clk_ahb_mux.u_mux}]
set_dont_touch [lmap inst $trunk { get_cells [$inst getName] }]
puts [format "cts: clk_smp trunk of %d inverters from %.1f %.1f to the sink centre %.1f %.1f" [llength $trunk] \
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
clock_tree_synthesis -buf_list [concat $::env(CTS_INVERTERS) $::env(CTS_BUFFERS)] -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) -apply_ndr none -no_gate_clones

foreach mux $muxes {
    $mux setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

file mkdir $stage_dir
report_cts -out_file $stage_dir/cts.rpt
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
