# registers of a unit on the receiving clock; the FIFO macros are left out, since each of their ports stays
# within one clock and only the read side's registers see the other
proc crossing_ends {clock unit} {
    set ends {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match "sky130_sram_*" [get_property $register ref_name]]} {
            continue
        }
        if {[string match "$unit\[./\]*" [get_full_name $register]]} {
            lappend ends $register
        }
    }
    return $ends
}

# output FIFO: the Gray pointers pass two-stage synchronizers each way, and the read side reads a macro entry
# only once the write pointer that covers it has crossed, so each path is bounded to one clk_fec period
# (the faster clock) instead of being timed between unrelated edges, and has no hold requirement
set_max_delay 11.904 -ignore_clock_latency -from [get_clocks clk_smp] -to [crossing_ends clk_fec u_sym_fifo]
set_false_path -hold -from [get_clocks clk_smp] -to [crossing_ends clk_fec u_sym_fifo]
set_max_delay 11.904 -ignore_clock_latency -from [get_clocks clk_fec] -to [crossing_ends clk_smp u_sym_fifo]
set_false_path -hold -from [get_clocks clk_fec] -to [crossing_ends clk_smp u_sym_fifo]

# AHB bridge: request and acknowledge are four-phase levels through synchronizers, and the held address, write
# data and read data are stable while the level that qualifies them crosses, so each path is bounded to one
# clk_smp period (the faster clock) and has no hold requirement
set_max_delay $clk_smp_period -ignore_clock_latency -from [get_clocks clk_ahb] -to [crossing_ends clk_smp u_ahb_regs]
set_false_path -hold -from [get_clocks clk_ahb] -to [crossing_ends clk_smp u_ahb_regs]
set_max_delay $clk_smp_period -ignore_clock_latency -from [get_clocks clk_smp] -to [crossing_ends clk_ahb u_ahb_regs]
set_false_path -hold -from [get_clocks clk_smp] -to [crossing_ends clk_ahb u_ahb_regs]
