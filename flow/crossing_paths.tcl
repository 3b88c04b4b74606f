source flow/liberty.tcl
read_db $::env(CROSSING_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# worst path of each PEAK bit from its field's registers to the read-data register
set ends [get_pins -of_objects [get_cells u_ahb_regs.u_register_side.held_read_data*] -filter "direction == input"]
foreach {field pattern} {maximum u_corr_peak.peak_maximum* mean u_corr_peak.mean_held*} {
    set starts [get_cells $pattern]
    puts "crossing: $field, [llength $starts] registers"
    report_checks -path_delay max -from $starts -to $ends -group_path_count 32 -endpoint_path_count 1 \
        -fields {input_pins} -format json > $::env(CROSSING_DIR)/$field.json
}
