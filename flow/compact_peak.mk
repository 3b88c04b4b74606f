# Release 1.8: the compact derivative respun with PEAK in its RTL (release 1.7's layout plan) from release 1.6's
# sources with the mends of compact_peak/*.patch, synthesized anew and laid out in new base layers in release 1.5's slot
COMPACT_PEAK_DIR := build/compact_peak
COMPACT_PEAK_SOURCE_DIR := $(COMPACT_PEAK_DIR)/src
COMPACT_PEAK_SYNTH_DIR := $(COMPACT_PEAK_DIR)/synth
COMPACT_PEAK_FLOW_DIR := $(COMPACT_PEAK_DIR)/flow
COMPACT_PEAK_RTL_FILES := $(addprefix $(COMPACT_PEAK_SOURCE_DIR)/,$(RTL_FILES))

# release 1.6's patched sources, then the mends of the RTL, model and bench (compact_peak/*.patch), with every case
# generated again in the copy by its patched model
COMPACT_PEAK_PATCHES := $(wildcard compact_peak/*.patch)
COMPACT_PEAK_CASES := $(PEAK_CASES)

# the slot: release 1.5's routed layout, whose signal pins the respin copies shape for shape
COMPACT_PEAK_SLOT := $(COMPACT_DIR)/flow/final/$(DESIGN_TOP).def
COMPACT_PEAK_SLOT_GDS := $(COMPACT_DIR)/flow/final/$(DESIGN_TOP).gds

# layout settings: the derivative's (flow/compact.mk) but for these (doc/plan.rst, section Compact derivative respun)
# - pins copied from the slot without a shift, so that no macro place moves them
# - spare groups of release 1.5's kinds with a buf_4 for hops of a few hundred um, on the 170 um grid and, among the
#   flip-flops of the register side with its counters and of the peak unit's search control and result stage, on an
#   85 um grid that replaces it there
# - scan_clk balanced over every sink of the three trees, for the 0.8 ns skew in shift mode
# - the foot of the channel between replay hi and FIFO lo, 250 um high, for buffers only: release 1.8's netlist drew
#   the correlator's delay line and peak logic, the tracker control and the scheduler deep into that channel, whose
#   wires then overflowed its north mouth by 448 tracks on the flow's draw (runs/release18.rst)
COMPACT_PEAK_SETTINGS := DIE_AREA=3000000 DIE_ASPECT=1.50 \
    NORTH_CHANNEL=113 NORTH_PAIR=centre NORTH_PINS=channel \
    PIN_SOURCE_DEF=$(COMPACT_PEAK_SLOT) PIN_SOURCE_SHIFT= \
    PLACE_PADDING=0 PLACE_WIDE_PADDING=2 PLACE_ROUTABILITY_MAX_DENSITY=0.85 PLACE_SEED=3 \
    SPARE_PITCH=170 \
    SPARE_CELLS="sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 \
        sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 \
        sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_4" \
    SPARE_FOCUS="u_ahb_regs.u_register_side.* u_corr_peak.best* u_corr_peak.mean_held* u_corr_peak.peak_maximum* \
        u_corr_peak.state* u_corr_peak.window_* u_corr_peak.step_* u_corr_peak.served_end* u_corr_peak.last_step*" \
    SPARE_FOCUS_PITCH=85 SPARE_FOCUS_FLOPS=12 SCAN_CLOCK_SCRIPT=flow/scan_clock_sinks.tcl SOUTH_POCKET=250

# the floorplan check also holds the placed design to the slot: pins as copied, macro places, and each pin group
# within the stretch of edge that its macros leave
COMPACT_PEAK_FLOORPLAN_CHECK := $(COMPACT_FLOORPLAN_CHECK) --slot $(COMPACT_PEAK_SLOT)
