set stage_dir $::env(FLOW_DIR)/detail_place

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/stitch/stitch.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# each constant input gets a tie cell of its own beside it, since repair merges tie cells otherwise and a merged
# constant net ran 1.5 mm across the core with a buffer tree and broke the slew limit at its far end
repair_tie_fanout -separation $::env(TIE_SEPARATION)

# slew, load and fanout, scan_en's buffer tree among them
estimate_parasitics -placement
repair_design

# spare cells for later metal-only fixes, in the layouts that carry them
if {$::env(SPARE_CELLS) ne ""} {
    source flow/spares.tcl
}

# tie cells beside some cells break a well rule, so they keep a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# annealing for wire length, timing and room for routes, legal throughout: 2.3% less wire
improve_placement
optimize_mirroring
check_placement -verbose

file mkdir $stage_dir
write_db $stage_dir/detail_place.odb
write_def $stage_dir/detail_place.def
write_verilog $stage_dir/$::env(DESIGN_TOP).v
