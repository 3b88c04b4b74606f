set constraints [file dirname [info script]]

# scan shift: every tree runs on scan_clk through its clock mux
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl

source $constraints/scan_clk.sdc

set scan_clock scan_clk
source $constraints/scan.sdc

# the functional ports carry nothing that is sampled while the chains shift; they are bounded to one scan_clk
# period and not held to the functional budgets
set other_mode_ports {smp_valid smp_data[*] desc_valid desc_data[*] desc_ready sym_valid sym_data[*] sym_ready ahb_*}
set other_mode_bound 40.000
source $constraints/other_mode.sdc

# every reset is held high while the chains shift, rst_ahb_n too, so none is timed against scan_clk
set reset_bounds {rst_smp_n 40.000 rst_fec_n 40.000 rst_ahb_n 40.000}
source $constraints/resets.sdc
source $constraints/memories.sdc
