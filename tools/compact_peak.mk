# the compact derivative respun with PEAK, built in a folder of its own by the release's rules from release 1.6's
# patched sources, synthesized anew
COMPACT_PEAK_STAMP := $(shell printf '%s' '$(COMPACT_PEAK_SETTINGS) $(TRIAL_SETTINGS)' | sha256sum | cut -c1-16)

ifeq ($(COMPACT_PEAK_VIEWS),)

# the sources: release 1.6's patched copy, then the mends, and the cases generated again by the patched model
$(COMPACT_PEAK_SOURCE_DIR)/source.inputs: $(PEAK_SOURCE_DIR)/source.inputs $(COMPACT_PEAK_PATCHES) flow/compact_peak.mk
$(COMPACT_PEAK_SOURCE_DIR)/source.inputs: private STAMP_WORDS = $(COMPACT_PEAK_PATCHES) $(COMPACT_PEAK_CASES)

$(COMPACT_PEAK_SOURCE_DIR)/patched: $(COMPACT_PEAK_SOURCE_DIR)/source.inputs $(PEAK_SOURCE_DIR)/patched
	rm -rf $(COMPACT_PEAK_SOURCE_DIR)/rtl $(COMPACT_PEAK_SOURCE_DIR)/tb $(COMPACT_PEAK_SOURCE_DIR)/model \
	    $(COMPACT_PEAK_SOURCE_DIR)/tests
	cp -r $(addprefix $(PEAK_SOURCE_DIR)/,rtl tb model tests) $(COMPACT_PEAK_SOURCE_DIR)/
	for patch in $(COMPACT_PEAK_PATCHES); do patch -s -p1 -d $(COMPACT_PEAK_SOURCE_DIR) < $$patch || exit 1; done
	cd $(COMPACT_PEAK_SOURCE_DIR) && python3 model/gen_cases.py $(COMPACT_PEAK_CASES)
	touch $@

# the slot's routed layout and stream, which the derivative's rules make (in the top-level make only)
ifeq ($(COMPACT_VIEWS),)
$(COMPACT_PEAK_SLOT) $(COMPACT_PEAK_SLOT_GDS): compact-final ;
endif

# the release's rules, run again with the respin's folders and settings; the slot's routed layout is made by the
# derivative's rules in the top-level make, not again inside
COMPACT_PEAK_MAKE = $(MAKE) --no-print-directory COMPACT_PEAK_VIEWS=1 PEAK_VIEWS=1 COMPACT_VIEWS=1 GRADE_VIEWS=1 \
    ECO_VIEWS=1 FLOW_DIR=$(COMPACT_PEAK_FLOW_DIR) SYNTH_DIR=$(COMPACT_PEAK_SYNTH_DIR) \
    RTL_FILES="$(COMPACT_PEAK_RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
    CHECK_DIR=$(COMPACT_PEAK_DIR)/checks HANDOFF_DIR=$(COMPACT_PEAK_DIR)/handoff \
    FLOORPLAN_CHECK_FLAGS="$(COMPACT_PEAK_FLOORPLAN_CHECK)" SPARE_SCRIPTS="flow/spares.tcl flow/clock_domain.tcl" \
    LAYOUT_STAMP=$(COMPACT_PEAK_STAMP) $(COMPACT_PEAK_SETTINGS) $(TRIAL_SETTINGS) -o $(COMPACT_PEAK_SLOT)

.PHONY: compact-peak-sources compact-peak-synth compact-peak-place compact-peak-final compact-peak-paths \
    compact-peak-checks compact-peak-floorplan-bad compact-peak-handoff compact-peak-spares compact-peak-reach
compact-peak-sources: $(COMPACT_PEAK_SOURCE_DIR)/patched

compact-peak-synth: $(COMPACT_PEAK_SOURCE_DIR)/patched $(MACRO_LIBS)
	@$(COMPACT_PEAK_MAKE) synth

compact-peak-place: compact-peak-synth $(COMPACT_PEAK_SLOT)
	@$(COMPACT_PEAK_MAKE) place timing check

compact-peak-final: compact-peak-synth $(COMPACT_PEAK_SLOT)
	@$(COMPACT_PEAK_MAKE) final gds final_timing

compact-peak-paths: compact-peak-final
	@$(COMPACT_PEAK_MAKE) clocks worst-paths

compact-peak-checks: compact-peak-final
	@$(COMPACT_PEAK_MAKE) clocks clocks-bad flow-checks check reset-x scan-shift-routed loop-latency loop-latency-bad \
	    reset-timing
	@$(MAKE) --no-print-directory compact-peak-floorplan-bad

# PEAK's crossing at the first placement: the worst read paths from both fields to the read-data register at func ss,
# split into logic, wire, derate and skew; fails where either field has less than CROSSING_MARGIN ns of slack, a tenth
# of the period for the skew that ideal clocks leave out (up to 0.6 ns) and for extracted wires; then the same check
# with a whole period as the margin, which must fail
CROSSING_MARGIN := 1.25
COMPACT_PEAK_CROSSING := $(COMPACT_PEAK_DIR)/crossing
.PHONY: compact-peak-crossing
compact-peak-crossing: $(COMPACT_PEAK_FLOW_DIR)/detail_place/detail_place.def flow/crossing_paths.tcl flow/crossing_paths.py
	@mkdir -p $(COMPACT_PEAK_CROSSING)
	CROSSING_DB=$(COMPACT_PEAK_FLOW_DIR)/detail_place/detail_place.odb CROSSING_DIR=$(COMPACT_PEAK_CROSSING) \
	    $(ROUTER) -log $(COMPACT_PEAK_CROSSING)/crossing.log flow/crossing_paths.tcl > /dev/null \
	    || { tail -20 $(COMPACT_PEAK_CROSSING)/crossing.log; exit 1; }
	python3 flow/crossing_paths.py $(COMPACT_PEAK_CROSSING) --margin $(CROSSING_MARGIN)
	@if python3 flow/crossing_paths.py $(COMPACT_PEAK_CROSSING) --margin 12.5 > $(COMPACT_PEAK_CROSSING)/bad.log; then \
	    echo "compact-peak-crossing: the check passed a margin of a whole period"; exit 1; \
	else tail -1 $(COMPACT_PEAK_CROSSING)/bad.log; echo "compact-peak-crossing: failed as expected"; fi

# the floorplan check on a copy of the placed design with FIFO lo moved 40 um west, which shortens the south stretch
# below the scan pins that it must hold; passing is a failure
COMPACT_PEAK_MOVED_MACRO := u_sym_fifo.u_fifo_lo.u_sram
compact-peak-floorplan-bad: $(COMPACT_PEAK_FLOW_DIR)/detail_place/detail_place.def
	@mkdir -p $(COMPACT_PEAK_FLOW_DIR)/floorplan_bad
	awk -v name='$(COMPACT_PEAK_MOVED_MACRO)' '$$1 == "-" && $$2 == name { moving = 1 } \
	    moving && /PLACED|FIXED/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) -= 40000; break } moving = 0 } \
	    { print }' $< > $(COMPACT_PEAK_FLOW_DIR)/floorplan_bad/detail_place.def
	@! cmp -s $< $(COMPACT_PEAK_FLOW_DIR)/floorplan_bad/detail_place.def
	@if python3 flow/check_floorplan.py $(COMPACT_PEAK_FLOW_DIR)/floorplan_bad/detail_place.def flow/settings.mk \
	    $(SC_LEF) $(MACRO_LEFS) $(COMPACT_PEAK_FLOORPLAN_CHECK); then \
	    echo "compact-peak-floorplan-bad: the check passed FIFO lo moved 40 um west"; exit 1; \
	else echo "compact-peak-floorplan-bad: failed as expected on FIFO lo moved 40 um west"; fi
$(COMPACT_PEAK_FLOW_DIR)/detail_place/detail_place.def: compact-peak-place ;

# hand-off views of the respin, their checks and the bench on the timing netlist; then the spare-cell list with its
# broken copy, and the spare cells within reach of the register side's and the peak unit's flip-flops
COMPACT_PEAK_SPARES := $(COMPACT_PEAK_DIR)/handoff/$(DESIGN_TOP)_spares.csv
compact-peak-handoff: compact-peak-final
	@$(COMPACT_PEAK_MAKE) BENCH_FILES="$(addprefix $(COMPACT_PEAK_SOURCE_DIR)/,$(BENCH_FILES))" \
	    CASE_FILES="$(wildcard $(COMPACT_PEAK_SOURCE_DIR)/tests/cases/*/*.hex)" \
	    handoff handoff-check handoff-check-bad gate-sim gate-sim-bad
	@$(MAKE) --no-print-directory compact-peak-spares compact-peak-reach

compact-peak-spares: flow/spare_list.py
	@mkdir -p $(dir $(COMPACT_PEAK_SPARES)) $(COMPACT_PEAK_DIR)/handoff/work/spares_bad
	python3 flow/spare_list.py write $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).def $(COMPACT_PEAK_SPARES)
	python3 flow/spare_list.py check $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).def $(COMPACT_PEAK_SPARES)
	python3 flow/spare_list.py check $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).def runs/compact_peak_spares.csv
	awk 'NR != 3' $(COMPACT_PEAK_SPARES) > $(COMPACT_PEAK_DIR)/handoff/work/spares_bad/$(DESIGN_TOP)_spares.csv
	@if python3 flow/spare_list.py check $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).def \
	    $(COMPACT_PEAK_DIR)/handoff/work/spares_bad/$(DESIGN_TOP)_spares.csv; then \
	    echo "compact-peak-spares: the check passed a list without one spare cell"; exit 1; \
	else echo "compact-peak-spares: failed as expected on the list without one spare cell"; fi

compact-peak-reach: flow/spare_reach.py
	python3 flow/spare_reach.py --liberty $(SLOW_LIB) $(SPARE_REACH_FLAGS) \
	    release_1.5=$(COMPACT_PEAK_SLOT) respin=$(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).def

# global-route trials: placement draws of the respin with its spare plan, each in
# build/compact_peak/trials/TRIAL/dN at 4 threads; draw 1 is the placer's own seed
COMPACT_PEAK_TRIAL_DIR := $(COMPACT_PEAK_DIR)/trials/$(TRIAL)
.PHONY: compact-peak-trial
compact-peak-trial: compact-peak-trial-d1 compact-peak-trial-d2 compact-peak-trial-d3
	python3 flow/route_trials.py $(COMPACT_PEAK_TRIAL_DIR)
# trials run side by side, so they take the synthesis and the slot as built (make compact-peak-synth compact-final)
compact-peak-trial-d%:
	@test -f $(COMPACT_PEAK_SLOT) -a -f $(COMPACT_PEAK_SYNTH_DIR)/$(DESIGN_TOP).v \
	    || { echo "make compact-peak-synth compact-final first"; exit 1; }
	@mkdir -p $(COMPACT_PEAK_TRIAL_DIR)
	@$(COMPACT_PEAK_MAKE) FLOW_DIR=$(COMPACT_PEAK_TRIAL_DIR)/d$* THREADS=$(TRIAL_THREADS) \
	    BACKEND_THREADS=$(TRIAL_THREADS) PLACE_SEED=$(if $(filter 1,$*),,$*) -o $(COMPACT_PEAK_SYNTH_DIR)/$(DESIGN_TOP).v \
	    $(COMPACT_PEAK_TRIAL_DIR)/d$*/$(TRIAL_STAGE)/$(TRIAL_STAGE).odb \
	    > $(COMPACT_PEAK_TRIAL_DIR)/d$*.log 2>&1 || { tail -5 $(COMPACT_PEAK_TRIAL_DIR)/d$*.log; exit 1; }
endif
