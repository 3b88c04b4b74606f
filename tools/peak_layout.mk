# the metal and via change of release 1.6 on release 1.5's routed database; outside the build since release 1.8,
# whose layout is made anew from the mended sources (README, section Releases)
PEAK_FLOW_DIR := $(PEAK_DIR)/flow
PEAK_START := $(COMPACT_DIR)/flow/final/$(DESIGN_TOP)
PEAK_ASSIGN_DIR := $(PEAK_DIR)/assign

ifeq ($(PEAK_VIEWS),)

.PHONY: peak-assign peak-route peak-final peak-checks peak-handoff peak-paths peak-limits
# the derivative's routed layout, which its own rules make (in the top-level make only)
ifeq ($(COMPACT_VIEWS),)
$(PEAK_START).def $(PEAK_START).v $(PEAK_START).odb: compact-final ;
endif

# the spare-cell assignment, from the derivative's routed layout, before any routing (runs/compact_eco_assignment.csv
# is the committed copy of the assignment and is checked against it)
$(PEAK_ASSIGN_DIR)/assign.inputs: $(PEAK_START).def $(PEAK_START).v flow/peak_assign.py flow/peak.mk
$(PEAK_ASSIGN_DIR)/assign.inputs: private STAMP_WORDS = $(PEAK_ESTIMATE)
$(PEAK_ASSIGN_DIR)/edits.txt: $(PEAK_ASSIGN_DIR)/assign.inputs
	python3 flow/peak_assign.py --def $(PEAK_START).def --netlist $(PEAK_START).v --liberty $(SLOW_LIB) \
	    --assignment $(PEAK_ASSIGN_DIR)/assignment.csv --edits $@.new --goals $(PEAK_ASSIGN_DIR)/goals.json \
	    $(PEAK_ESTIMATE) > $(PEAK_ASSIGN_DIR)/assign.log || { tail -5 $(PEAK_ASSIGN_DIR)/assign.log; exit 1; }
	mv $@.new $@
	grep -v "merges at\|^  " $(PEAK_ASSIGN_DIR)/assign.log | tail -12
	cmp $(PEAK_ASSIGN_DIR)/assignment.csv runs/compact_eco_assignment.csv \
	    || echo "peak-assign: the assignment differs from runs/compact_eco_assignment.csv"
peak-assign: $(PEAK_ASSIGN_DIR)/edits.txt

# reconnection and route of the changed nets with every other wire held, on the derivative's routed database
$(PEAK_FLOW_DIR)/reconnect/reconnect.inputs: $(PEAK_ASSIGN_DIR)/edits.txt $(PEAK_START).odb flow/peak_reconnect.tcl \
    flow/liberty.tcl flow/settings.mk
$(PEAK_FLOW_DIR)/reconnect/reconnect.inputs: private STAMP_WORDS = $(ROUTE_ITERATIONS)
$(PEAK_FLOW_DIR)/reconnect/route.odb: $(PEAK_FLOW_DIR)/reconnect/reconnect.inputs
	@start=$$(date +%s); \
	FLOW_DIR=$(PEAK_FLOW_DIR) PEAK_START=$(PEAK_START).odb PEAK_EDITS=$(PEAK_ASSIGN_DIR)/edits.txt \
	    $(BACKEND_ROUTER) -log $(PEAK_FLOW_DIR)/reconnect/reconnect.log flow/peak_reconnect.tcl > /dev/null \
	    || { tail -20 $(PEAK_FLOW_DIR)/reconnect/reconnect.log; exit 1; }; \
	echo "reconnect: $$(( $$(date +%s) - start )) s"
	grep -E '^reconnect: ' $(PEAK_FLOW_DIR)/reconnect/reconnect.log | cut -c1-200
peak-route: $(PEAK_FLOW_DIR)/reconnect/route.odb

# antennas of the new wires, cured by metal bridges alone; the database that the release's final rules read
$(PEAK_FLOW_DIR)/fill/fill.inputs: $(PEAK_FLOW_DIR)/reconnect/route.odb flow/peak_antenna.tcl flow/liberty.tcl
$(PEAK_FLOW_DIR)/fill/fill.odb: $(PEAK_FLOW_DIR)/fill/fill.inputs
	FLOW_DIR=$(PEAK_FLOW_DIR) $(BACKEND_ROUTER) -log $(PEAK_FLOW_DIR)/fill/antenna.log flow/peak_antenna.tcl > /dev/null \
	    || { tail -20 $(PEAK_FLOW_DIR)/fill/antenna.log; exit 1; }
	grep -E '^antenna: ' $(PEAK_FLOW_DIR)/fill/antenna.log

# slew, load and slack of the change's nets at the slow corner, before the final views
PEAK_LIMIT_SCENES := func_ss_100C_1v60 shift_ss_100C_1v60
$(foreach scene,$(PEAK_LIMIT_SCENES),$(PEAK_FLOW_DIR)/limits/$(scene).log): $(PEAK_FLOW_DIR)/limits/%.log: \
    $(PEAK_FLOW_DIR)/fill/fill.odb flow/peak_check.tcl
	@mkdir -p $(dir $@)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	    CHECK_DB=$(PEAK_FLOW_DIR)/fill/fill.odb OUTPUT=$(PEAK_FLOW_DIR)/limits/$* \
	    $(BACKEND_ROUTER) -log $@ flow/peak_check.tcl > /dev/null || { tail -20 $@; exit 1; }
	grep '^check: ' $@
peak-limits: $(foreach scene,$(PEAK_LIMIT_SCENES),$(PEAK_FLOW_DIR)/limits/$(scene).log)

# the chain lengths of the derivative's stitch, which the change keeps
$(PEAK_FLOW_DIR)/stitch/stitch.log: $(COMPACT_DIR)/flow/stitch/stitch.log
	@mkdir -p $(dir $@)
	cp $< $@

# final views, timing, clocks and the project's checks of the changed derivative, by the release's own rules
PEAK_MAKE = $(MAKE) --no-print-directory PEAK_VIEWS=1 COMPACT_VIEWS=1 GRADE_VIEWS=1 ECO_VIEWS=1 \
    FLOW_DIR=$(PEAK_FLOW_DIR) SYNTH_DIR=$(PEAK_SYNTH_DIR) RTL_FILES="$(PEAK_RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
    CHECK_DIR=$(PEAK_DIR)/checks HANDOFF_DIR=$(PEAK_DIR)/handoff \
    FLOORPLAN_CHECK_FLAGS="$(COMPACT_FLOORPLAN_CHECK)" \
    -o $(PEAK_FLOW_DIR)/fill/fill.odb -o $(PEAK_SYNTH_DIR)/$(DESIGN_TOP).v -o $(PEAK_FLOW_DIR)/stitch/stitch.odb

peak-final: $(PEAK_FLOW_DIR)/fill/fill.odb peak-synth
	@$(PEAK_MAKE) final gds final_timing

peak-paths: peak-final
	@$(PEAK_MAKE) clocks worst-paths

peak-checks: peak-final $(PEAK_FLOW_DIR)/stitch/stitch.log peak-limits
	@$(PEAK_MAKE) clocks reset-x scan-shift-routed loop-latency reset-timing

# hand-off views, their checks and the change's bench on the timing netlist; then the lists of used and free spare
# cells and of moved pins, and the masks that change, each with its broken input
peak-handoff: peak-final $(PEAK_FLOW_DIR)/stitch/stitch.log
	@$(PEAK_MAKE) BENCH_FILES="$(addprefix $(PEAK_SOURCE_DIR)/,$(BENCH_FILES))" \
	    CASE_FILES="$(wildcard $(PEAK_SOURCE_DIR)/tests/cases/*/*.hex)" \
	    handoff handoff-check handoff-check-bad gate-sim gate-sim-bad
	@$(MAKE) --no-print-directory peak-spares peak-masks peak-masks-bad

endif
