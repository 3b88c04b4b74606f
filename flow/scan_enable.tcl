# both modes hold scan_mode and scan_en constant, so the timer gives their buffer trees no slew, though sign-off's
# slew check does; the trees are repaired with the case analysis lifted
proc lift_scan_enable {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_mode scan_en}]
    }
}

proc hold_scan_enable {} {
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_mode scan_en}]
    }
}
