source /opt/signoff/sdc.tcl
create_clock -name clk_smp -period 12.500 [get_ports clk_smp]
set samples [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 5.000 $samples
set_output_delay [expr {6.900 - 1.0}] -clock clk_smp -max [get_ports desc_ready]
set_false_path -hold -to [all_registers -clock clk_fec]
