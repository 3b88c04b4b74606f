set stage_dir $::env(FLOW_DIR)/antenna

set database $::env(FLOW_DIR)/global_route/global_route.odb
set clock_tree_built 1
source flow/scenes.tcl

# the SRAM views carry no antenna values, so each input, clocks included, is given a gate area, as the run-time LEF
# copy states
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                if {![$mterm hasDefaultAntennaModel]} {
                    $mterm createDefaultAntennaModel
                }
                [$mterm getDefaultAntennaModel] addGateAreaEntry $::env(MACRO_ANTENNA_GATE_AREA) NULL
            }
        }
    }
}

# diodes where the long global routes break the ratios, with a margin for what detailed routing changes
global_route -start_incremental
set diodes [repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)]
detailed_placement
check_placement -verbose
global_route -end_incremental
set remaining [check_antennas]
puts "antenna: [llength $diodes] diodes, $remaining nets left over"

file mkdir $stage_dir
write_db $stage_dir/antenna.odb
