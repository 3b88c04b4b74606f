# the compact derivative, built in a folder of its own by the release's rules from the ECO's sources and synthesis
COMPACT_FLOW_DIR := $(COMPACT_DIR)/flow
COMPACT_STAMP := $(shell printf '%s' '$(COMPACT_SETTINGS) $(TRIAL_SETTINGS)' | sha256sum | cut -c1-16)

ifeq ($(COMPACT_VIEWS),)

$(COMPACT_PIN_SOURCE): $(FLOW_DIR)/floorplan/floorplan.odb

# the release's rules, run again with the derivative's folders and settings; the ECO's synthesis and the pin source
# are made by the rules above, not again inside
COMPACT_MAKE = $(MAKE) --no-print-directory COMPACT_VIEWS=1 GRADE_VIEWS=1 ECO_VIEWS=1 \
    FLOW_DIR=$(COMPACT_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
    CHECK_DIR=$(COMPACT_DIR)/checks HANDOFF_DIR=$(COMPACT_DIR)/handoff \
    FLOORPLAN_CHECK_FLAGS="$(COMPACT_FLOORPLAN_CHECK)" SPARE_SCRIPTS="flow/spares.tcl flow/clock_domain.tcl" \
    LAYOUT_STAMP=$(COMPACT_STAMP) $(COMPACT_SETTINGS) $(TRIAL_SETTINGS) \
    -o $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v -o $(COMPACT_PIN_SOURCE)

.PHONY: compact-sources compact-synth compact-place compact-final compact-checks compact-paths compact-floorplan-bad
compact-sources: eco-sources

compact-synth: eco-synth

compact-place: eco-synth $(COMPACT_PIN_SOURCE)
	@$(COMPACT_MAKE) place timing check

compact-final: eco-synth $(COMPACT_PIN_SOURCE)
	@$(COMPACT_MAKE) final gds final_timing

compact-paths: compact-final
	@$(COMPACT_MAKE) clocks worst-paths

compact-checks: compact-final
	@$(COMPACT_MAKE) clocks flow-checks check reset-x scan-shift-routed loop-latency reset-timing
	@$(MAKE) --no-print-directory compact-floorplan-bad

# the floorplan check on a copy of the placed design whose die is 2,450 x 1,220 um (2.0 to 1); passing is a failure
compact-floorplan-bad: $(COMPACT_FLOW_DIR)/detail_place/detail_place.def
	@mkdir -p $(COMPACT_FLOW_DIR)/floorplan_bad
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2450000 1220000 ) ;/' $< > $(COMPACT_FLOW_DIR)/floorplan_bad/detail_place.def
	@if python3 flow/check_floorplan.py $(COMPACT_FLOW_DIR)/floorplan_bad/detail_place.def flow/settings.mk $(SC_LEF) \
	    $(MACRO_LEFS) $(COMPACT_FLOORPLAN_CHECK); then \
	    echo "compact-floorplan-bad: the check passed a 2.0:1 outline"; exit 1; \
	else echo "compact-floorplan-bad: failed as expected on the 2.0:1 outline"; fi
$(COMPACT_FLOW_DIR)/detail_place/detail_place.def: compact-place ;

# hand-off views of the derivative, their checks and release 1.3's bench on the timing netlist; then its spare-cell
# list, checked against the routed DEF with the committed copy (runs/compact_spares.csv), and the same check on a
# list with one spare cell left out, which must fail
COMPACT_SPARES := $(COMPACT_DIR)/handoff/$(DESIGN_TOP)_spares.csv
.PHONY: compact-handoff compact-spares
compact-handoff: compact-final
	@$(COMPACT_MAKE) BENCH_FILES="$(addprefix $(ECO_SOURCE_DIR)/,$(BENCH_FILES))" \
	    CASE_FILES="$(wildcard $(ECO_SOURCE_DIR)/tests/cases/*/*.hex)" \
	    handoff handoff-check handoff-check-bad gate-sim gate-sim-bad
	@$(MAKE) --no-print-directory compact-spares

compact-spares: flow/spare_list.py
	@mkdir -p $(dir $(COMPACT_SPARES)) $(COMPACT_DIR)/handoff/work/spares_bad
	python3 flow/spare_list.py write $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def $(COMPACT_SPARES)
	python3 flow/spare_list.py check $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def $(COMPACT_SPARES)
	python3 flow/spare_list.py check $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def runs/compact_spares.csv
	awk 'NR != 3' $(COMPACT_SPARES) > $(COMPACT_DIR)/handoff/work/spares_bad/$(DESIGN_TOP)_spares.csv
	@if python3 flow/spare_list.py check $(COMPACT_FLOW_DIR)/final/$(DESIGN_TOP).def \
	    $(COMPACT_DIR)/handoff/work/spares_bad/$(DESIGN_TOP)_spares.csv; then \
	    echo "compact-spares: the check passed a list without one spare cell"; exit 1; \
	else echo "compact-spares: failed as expected on the list without one spare cell"; fi

# floorplan trials: placement draws of one set of settings (TRIAL_SETTINGS on top of the derivative's), each in
# build/compact/trials/TRIAL/dN to global route at 4 threads; draw 1 is the placer's own seed
TRIAL ?= base
TRIAL_DIR := $(COMPACT_DIR)/trials/$(TRIAL)
TRIAL_THREADS := 4
# the stage that a trial ends with
TRIAL_STAGE ?= global_route
.PHONY: compact-trial
compact-trial: compact-trial-d1 compact-trial-d2 compact-trial-d3
	python3 flow/route_trials.py $(TRIAL_DIR)
# trials run side by side, so they take the ECO's synthesis and the pin source as built (make eco-synth floorplan)
compact-trial-d%:
	@test -f $(COMPACT_PIN_SOURCE) -a -f $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v || { echo "make eco-synth floorplan first"; exit 1; }
	@mkdir -p $(TRIAL_DIR)
	@$(COMPACT_MAKE) FLOW_DIR=$(TRIAL_DIR)/d$* THREADS=$(TRIAL_THREADS) BACKEND_THREADS=$(TRIAL_THREADS) \
	    PLACE_SEED=$(if $(filter 1,$*),,$*) $(TRIAL_DIR)/d$*/$(TRIAL_STAGE)/$(TRIAL_STAGE).odb \
	    > $(TRIAL_DIR)/d$*.log 2>&1 || { tail -5 $(TRIAL_DIR)/d$*.log; exit 1; }
endif
