# The compact derivative of release 1.5: release 1.3's RTL and bench with every clock, mode, port budget and target
# of the base grade, laid out anew in a die of at most 3,000,000 um2 with spare cells. Its synthesis is the ECO's
# resynthesis of release 1.3's sources (build/eco/synth).
COMPACT_DIR := build/compact

# the derivative takes release 1.3's signal pins edge by edge in the same order, from release 1.2's floorplan, whose
# pins the ECO kept (the sign-off's [frozen] table compares ports and pin order with release 1.3's routed layout)
COMPACT_PIN_SOURCE := build/flow/floorplan/floorplan.def

# layout settings that differ from flow/settings.mk (doc/plan.rst, section Compact derivative; the trials that chose
# them are in runs/compact_floorplan.rst)
# - outline: 3,000,000 um2 at 1.50 to 1; the core is the die less release 1.3's margins
# - north row: the drift-to-FIFO-hi channel kept at 113 um, the AHB and descriptor pins above it
# - region densities: the correlator's cells keep two sites on each side and the rest none, so that at the placer's
#   uniform density of about 0.74 the correlator stands at about 48% and the rest at about 63% on the plan's basis;
#   the routability passes may swell cells up to a density of 0.85
# - placement draw 3 (seed 3) of the trial that chose these settings
# - spare cells: two inverters, two NAND2, two NOR2, an AOI21, an OAI21 and a 2:1 multiplexer with two flip-flops
#   of the local domain in each group, on a 170 um grid
COMPACT_SETTINGS := DIE_AREA=3000000 DIE_ASPECT=1.50 \
    NORTH_CHANNEL=113 NORTH_PAIR=centre NORTH_PINS=channel \
    PIN_SOURCE_DEF=$(COMPACT_PIN_SOURCE) PIN_SOURCE_SHIFT=1 \
    PLACE_PADDING=0 PLACE_WIDE_PADDING=2 PLACE_ROUTABILITY_MAX_DENSITY=0.85 PLACE_SEED=3 \
    SPARE_PITCH=170 \
    SPARE_CELLS="sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 \
        sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 \
        sky130_fd_sc_hd__mux2_2"

# the derivative's own outline and utilization, held by the floorplan check beside the plan's other targets
COMPACT_FLOORPLAN_CHECK := --utilization 53-57 --aspect 1.5-1.7
