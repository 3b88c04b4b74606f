set stage_dir $::env(FLOW_DIR)/global_place

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/scan_swap/scan_swap.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the correlator's adder trees and sample history need more tracks per cell than the rest of the logic, so their
# cells keep more room beside them
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set wide [get_cells -hierarchical $::env(PLACE_WIDE_CELLS)]
set_placement_padding -instances $wide -left $::env(PLACE_WIDE_PADDING) -right $::env(PLACE_WIDE_PADDING)
puts "global place: [llength $wide] cells with a padding of $::env(PLACE_WIDE_PADDING) sites, the rest $::env(PLACE_PADDING)"
# cells swell where the placer's route estimate passes the target share of the capacity: the global route's crowded
# places needed about 15% more room than an even spread gives them
set seed [expr {$::env(PLACE_SEED) eq "" ? {} : [list -random_seed $::env(PLACE_SEED)]}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -routability_driven \
    -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET) \
    -routability_max_density $::env(PLACE_ROUTABILITY_MAX_DENSITY) {*}$seed

file mkdir $stage_dir
write_db $stage_dir/global_place.odb
write_def $stage_dir/global_place.def
