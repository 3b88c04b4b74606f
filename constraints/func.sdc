set constraints [file dirname [info script]]

# scan held off in the functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl

source $constraints/clk_smp.sdc
source $constraints/clk_fec.sdc
source $constraints/clk_ahb.sdc

set samples_clock clk_smp
set descriptors_clock clk_smp
set symbols_clock clk_fec
set ahb_clock clk_ahb
source $constraints/samples.sdc
source $constraints/descriptors.sdc
source $constraints/symbols.sdc
source $constraints/ahb.sdc

# the scan ports carry nothing in the functional mode, since scan_en keeps every scan flop on its functional input
# and nothing observes scan_out; they are bounded to one clk_smp period and not held to the shift budgets
set other_mode_ports {scan_in[*] scan_out[*]}
set other_mode_bound $clk_smp_period
source $constraints/other_mode.sdc

# rst_ahb_n is timed with the bus inputs in ahb.sdc
set reset_bounds [list rst_smp_n $clk_smp_period rst_fec_n 11.904]
source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/scan_hops.sdc
source $constraints/memories.sdc
