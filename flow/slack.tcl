# setup and hold per mode and corner
proc report_scenes {path} {
    set output [open $path w]
    puts $output [format "%-22s %9s %10s %9s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene {func_ss_100C_1v60 func_tt_025C_1v80 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_tt_025C_1v80 shift_ff_n40C_1v95} {
        puts $output [format "%-22s %9.3f %10.3f %9.3f %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $output
    set input [open $path]
    puts [read $input]
    close $input
}
