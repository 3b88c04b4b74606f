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
# Each met4 strap takes a stack of vias down to the met1 rails at every rail of its net, and the gcell column that
# it crosses keeps less routing capacity: with a strap every 13.6 um most of the global-route overflow lay in such
# columns. The straps stand 55.2 um apart (8 gcells, 110.4 um per net), centred on gcell edges, and the nearest to
# the PN table's south-west corner, where the band's wires turn, is 2.7 gcells from it. The static drop had been
# 0.04% against the 2% limit.
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 110.40 -offset 59.34
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
# the met2 and met3 metal of each stack sits on a routing track: centred between two met3 tracks, as the rails put
# it, it took both
add_pdn_connect -grid core -layers {met1 met4} -ongrid {met2 met3}
add_pdn_connect -grid core -layers {met4 met5}

# macros: the core's met5 straps run on across each SRAM, which has no met5 of its own, and land on its met4 ring
define_pdn_grid -name memories -macro -cells {sky130_sram_.*} -orient {R0 MX MY R180} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen
