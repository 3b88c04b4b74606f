set stage_dir $::env(FLOW_DIR)/final

source flow/liberty.tcl
read_db $::env(FLOW_DIR)/fill/fill.odb

# the layout as routed, written before extraction
file mkdir $stage_dir
write_db $stage_dir/$::env(DESIGN_TOP).odb
write_def $stage_dir/$::env(DESIGN_TOP).def
write_verilog $stage_dir/$::env(DESIGN_TOP).v

# parasitics of each corner, from the kit's rules
foreach rc {max nom min} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $stage_dir/$rc.spef
}
