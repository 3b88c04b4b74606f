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
