set mode $::env(MODE)
set corner $::env(CORNER)
dict set libraries ss_100C_1v60 [list $::env(SLOW_LIB) max]
dict set libraries tt_025C_1v80 [list $::env(TYPICAL_LIB) nom]
dict set libraries ff_n40C_1v95 [list $::env(FAST_LIB) min]
lassign [dict get $libraries $corner] library rc

# only this corner is loaded, since with several every view takes the slow corner's clock-to-output
read_liberty $library
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def

# the mode's hand-off constraints without the port driving cells, which the model would otherwise add to every arc
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_DIR)/$rc.spef

puts "liberty: $mode $corner, $rc parasitics, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
write_timing_model -library_name $::env(DESIGN_TOP)_${mode}_$corner -cell_name $::env(DESIGN_TOP) $::env(OUTPUT)
