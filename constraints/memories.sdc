# the macro views ask for 0.04 ns at their address and mask pins, which no cell meets; OpenSTA takes a slew
# limit only for the whole design, so this one bounds those pins and every other net alike
set_max_transition 0.750 [current_design]
