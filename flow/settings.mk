# synthesis
# and2_0 beside an o21ai or a clkbuf_1 breaks the npc.2 spacing rule, so it is barred here and in every layout
# stage, where an explicit list also has to bar the probe and low-power cells
DONT_USE_CELLS := *probe* *lpflow* *sdlclkp* *dlclkp* *dlx* *dlrtn* *dlrtp* *dlrbn* *dlrbp* *dlygate* *dlymetal* \
    *clkdlybuf* *sdf* *sedf* *edfx* *dfxbp* *dfrbp* *dfsbp* *dfbb* *dfrtn* *and2_0*
export LAYOUT_DONT_USE := sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*

# floorplan
export CORE_UTILIZATION := 46
# timing-driven global placement buffers and resizes; it added 10.4% to the cell area on the first full run
export PLACE_AREA_GROWTH := 1.10
export CORE_ASPECT := 1.6
# the south macros stand flush with the core, and the pins on their die-side edges escape through this margin
export CORE_MARGIN := 30
# core width and height in um where a grade must fit another's slot; empty sizes the core from the cells
export CORE_SIZE :=
# DEF whose signal pins such a grade copies; empty places them by side
export PIN_SOURCE_DEF :=
# non-empty: each edge's group of copied pins moves as a whole onto a new outline's edge
export PIN_SOURCE_SHIFT :=
# die area in um2 and the die's width over its height where an outline is given instead of a utilization
export DIE_AREA :=
export DIE_ASPECT :=
export MACRO_SPACING := 60
export MACRO_TOP_GRID := 6.9
export MACRO_TOP_OFFSET := 0.8
export MACRO_HALO := 10
# square kept free of cells at each band-side corner of a macro, halo included
export MACRO_CORNER_KEEPOUT := 30
# rows above the north macros, a multiple of the 6.9 um grid: the tables' read data of port 0 leaves their top edge
# and needs a buffer within about 150 um of wire
export MACRO_NORTH_BAND := 41.4
export PLACE_SITE := unithd
export TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE := 14
# stretch of the north edge for the AHB and descriptor pins, centred on the channel between drift table and FIFO hi
# (NORTH_PINS channel) or over the north-west region's mouth (northwest)
export NORTH_PIN_SPAN := 160
export NORTH_PINS := channel
# least width of the channel between the drift table and FIFO hi; the table pair stands centred on the north edge
# (NORTH_PAIR centre) unless that narrows the channel, or exactly that far from FIFO hi (east)
export NORTH_CHANNEL := 60
export NORTH_PAIR := centre
# height in um of the foot of the channel between replay hi and FIFO lo that takes buffers only; empty for none
export SOUTH_POCKET :=
export PIN_LAYER_HORIZONTAL := met3
export PIN_LAYER_VERTICAL := met2

# routing layers
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4

# clock tree
export CTS_TRUNK_INVERTER := sky130_fd_sc_hd__clkinv_16
export CTS_INVERTERS := sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# a slew limit at the registers alone leaves the inner levels free to drive more, so the tree is shallower
export CTS_SINK_SLEW := 0.2

# placement
# the placer raises this to the uniform density of the free rows (0.62 with the padding below), and its
# routability passes raise it further (about 0.72) as cells swell in the crowded places
export PLACE_DENSITY := 0.55
# sites kept free beside each cell; the correlator's cells, whose adder trees and sample history set the
# routing demand in the west of the middle band, keep two
export PLACE_PADDING := 1
export PLACE_WIDE_CELLS := u_corr_mf.*
export PLACE_WIDE_PADDING := 2
# the placer's random seed; empty keeps its own (the flow's draw)
export PLACE_SEED :=
# routability-driven placement: share of the routing capacity that the estimate may reach before cells swell, and
# the density up to which the rest may then be packed
export PLACE_ROUTABILITY_TARGET := 0.75
export PLACE_ROUTABILITY_MAX_DENSITY := 0.80

# tie cells stand this far from their loads, which keeps repair from merging them
export TIE_SEPARATION := 1

# spare cells for metal-only fixes (flow/spares.tcl): the logic cells of a group, none where empty; its non-scan
# flip-flops and tie cell; the grid pitch in um, the placed cells within half a pitch that make a grid place, and the
# units that get a group at their middle
export SPARE_CELLS :=
export SPARE_FLOP := sky130_fd_sc_hd__dfxtp_1
export SPARE_FLOPS := 2
export SPARE_TIE := sky130_fd_sc_hd__conb_1
export SPARE_PITCH := 150
export SPARE_NEIGHBOURS := 300
export SPARE_DOMAIN_FLOPS := 24
export SPARE_UNITS := u_corr_mf u_corr_peak u_tracker u_burst_sched u_sym_fifo u_sym_format u_ahb_regs u_smp_input

# scan
export SCAN_CHAINS := 8
export LOCKUP_CELL := sky130_fd_sc_hd__dlxtn_1
