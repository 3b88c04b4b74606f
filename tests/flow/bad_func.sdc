source [file dirname [info script]]/../../constraints/func.sdc

# a name that matches nothing, and an output whose delay is taken away
set_false_path -to [get_pins u_no_such_unit.no_such_register/D]
unset_output_delay -clock clk_fec -max [get_ports sym_valid]
unset_output_delay -clock clk_fec -min [get_ports sym_valid]
