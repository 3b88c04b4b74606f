# supplies, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# core: rails on met1, straps on met4 up and met5 across
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Each met4 strap takes a stack of vias down to the met1 rails at every rail of its net, and their met2 and met3
# pads cut the routing capacity of the gcell column that it crosses: at a strap every 13.6 um, 64% of the columns
# held one and most of the global-route overflow lay in them. A pitch of 54.28 um per net (a strap every 27.1 um)
# halves them; the static drop had been 0.04% against the 2% limit.
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
# the met2 and met3 metal of each stack sits on a routing track: centred between two met3 tracks, as the rails put
# it, it took both
add_pdn_connect -grid core -layers {met1 met4} -ongrid {met2 met3}
add_pdn_connect -grid core -layers {met4 met5}

# macros: the core's met5 straps run on across each SRAM, which has no met5 of its own, and land on its met4 ring
define_pdn_grid -name memories -macro -cells {sky130_sram_.*} -orient {R0 MX MY R180} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen
