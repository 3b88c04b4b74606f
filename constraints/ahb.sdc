# north, AHB-Lite fabric
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}[at_mean_arrival $ahb_clock] -max 11.000 $ahb_inputs
set_input_delay {*}[at_mean_arrival $ahb_clock] -min 0.000 $ahb_inputs
set_output_delay {*}[at_mean_arrival $ahb_clock] -max 10.000 $ahb_outputs
set_output_delay {*}[at_mean_arrival $ahb_clock] -min 0.000 $ahb_outputs

# the fabric releases rst_ahb_n after a rising clk_ahb edge, as AHB-Lite releases HRESETn, and the pin clears the
# response registers without a synchronizer, so it carries the bus input delay and its recovery and removal are
# checked at every register that it clears
set_input_delay {*}[at_mean_arrival $ahb_clock] -max 11.000 [get_ports rst_ahb_n]
set_input_delay {*}[at_mean_arrival $ahb_clock] -min 0.000 [get_ports rst_ahb_n]
