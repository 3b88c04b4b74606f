# the layout stages of release 1.3's functional ECO on release 1.2's routed database; outside the build since
# release 1.8, whose layout is made anew from the mended sources (README, section Releases)
ifeq ($(ECO_VIEWS),)

# the changed registers' fan-in cones, as edits of the routed database
$(ECO_FLOW_DIR)/eco/cone.txt: eco-synth flow/eco_cone.py flow/eco.mk
	@mkdir -p $(dir $@)
	python3 flow/eco_cone.py $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v $@.new --registers $(ECO_REGISTERS) --lef $(SC_LEF) \
	    --prefix $(ECO_CELL_PREFIX)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the edits, placement of the new cells with every other cell locked, and the incremental route
$(ECO_FLOW_DIR)/eco/eco.inputs: $(ECO_START) $(ECO_FLOW_DIR)/eco/cone.txt flow/functional_eco.tcl flow/slack.tcl \
    $(BACKEND_COMMON)
$(ECO_FLOW_DIR)/eco/eco.inputs: private STAMP_WORDS = $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) \
    $(ECO_CAP_MARGIN) $(ECO_ROUNDS) $(ROUTE_ITERATIONS) $(ANTENNA_DIODE) $(ANTENNA_MARGIN) $(EXTRACTION_RULES_DIR)
$(ECO_START): $(FINAL_DIR)/$(DESIGN_TOP).def ;

$(ECO_FLOW_DIR)/eco/eco.odb: $(ECO_FLOW_DIR)/eco/eco.inputs
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(ECO_START) ECO_CONE=$(ECO_FLOW_DIR)/eco/cone.txt \
	    $(BACKEND_ROUTER) -log $(basename $@).log flow/functional_eco.tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }; \
	echo "functional eco: $$(( $$(date +%s) - start )) s" | tee $(basename $@).time
	grep -E '^[a-z ]+: ' $(basename $@).log || true

# fill, as the release's flow does it
$(ECO_FLOW_DIR)/fill/fill.inputs: $(ECO_FLOW_DIR)/eco/eco.odb flow/fill.tcl $(BACKEND_COMMON)
$(ECO_FLOW_DIR)/fill/fill.inputs: private STAMP_WORDS = $(FILL_CELLS)
$(ECO_FLOW_DIR)/fill/fill.odb: $(ECO_FLOW_DIR)/fill/fill.inputs
	FLOW_DIR=$(ECO_FLOW_DIR) $(BACKEND_ROUTER) -log $(basename $@).log flow/fill.tcl > /dev/null \
	    || { tail -20 $(basename $@).log; exit 1; }

# the chain lengths of the stitch, which the ECO keeps
$(ECO_FLOW_DIR)/stitch/stitch.log: $(FLOW_DIR)/stitch/stitch.log
	@mkdir -p $(dir $@)
	cp $< $@

# final views, timing, clocks and the project's checks on the ECO database, by the release's own rules
ECO_MAKE = $(MAKE) --no-print-directory ECO_VIEWS=1 FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
    RTL_FILES="$(ECO_RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" CHECK_DIR=$(ECO_DIR)/checks HANDOFF_DIR=$(ECO_DIR)/handoff \
    -o $(ECO_FLOW_DIR)/fill/fill.odb -o $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v -o $(ECO_FLOW_DIR)/stitch/stitch.odb

eco-final: $(ECO_FLOW_DIR)/fill/fill.odb eco-synth
	@$(ECO_MAKE) final gds final_timing

eco: eco-final

eco-checks: eco-final $(ECO_FLOW_DIR)/stitch/stitch.log
	@$(ECO_MAKE) clocks reset-x scan-shift-routed loop-latency reset-timing

# hand-off views of release 1.3, their checks and the patched bench on the timing netlist
.PHONY: eco-handoff
eco-handoff: eco-final $(ECO_FLOW_DIR)/stitch/stitch.log
	@$(ECO_MAKE) BENCH_FILES="$(addprefix $(ECO_SOURCE_DIR)/,$(BENCH_FILES))" \
	    CASE_FILES="$(wildcard $(ECO_SOURCE_DIR)/tests/cases/*/*.hex)" \
	    handoff handoff-check handoff-check-bad gate-sim gate-sim-bad

endif
