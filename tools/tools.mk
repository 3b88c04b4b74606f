SYNTHESIS := gatesyn
ROUTER := laypnr -exit -no_splash -threads $(THREADS)

# synthesis
$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(MACRO_LIBS) $(MACRO_LEFS)
$(SYNTH_DIR)/synth.inputs: private STAMP_WORDS = $(DESIGN_TOP) $(RTL_FILES) $(DONT_USE_CELLS)

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages
	SDC=constraints/func.sdc DONT_USE_CELLS="$(DONT_USE_CELLS)" $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04|PROOF)' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
	python3 flow/unit_cells.py $< $(SLOW_LIB) $(MACRO_LEFS)

# floorplan
$(FLOW_DIR)/floorplan/floorplan.inputs: $(SYNTH_DIR)/$(DESIGN_TOP).v $(PIN_SOURCE_DEF) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/power.tcl flow/liberty.tcl flow/settings.mk $(wildcard constraints/*.sdc)
$(FLOW_DIR)/floorplan/floorplan.odb: export NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/liberty.tcl flow/settings.mk $(wildcard constraints/*.sdc)

$(FLOW_DIR)/scan_swap/scan_swap.inputs: $(FLOW_DIR)/floorplan/floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
$(FLOW_DIR)/global_place/global_place.inputs: $(FLOW_DIR)/scan_swap/scan_swap.odb flow/global_place.tcl $(LAYOUT_COMMON)
$(FLOW_DIR)/stitch/stitch.inputs: $(FLOW_DIR)/global_place/global_place.odb flow/stitch.tcl flow/clock_domain.tcl $(LAYOUT_COMMON)
# SPARE_SCRIPTS: the spare-cell scripts, for a layout that carries spare cells
$(FLOW_DIR)/detail_place/detail_place.inputs: $(FLOW_DIR)/stitch/stitch.odb flow/detail_place.tcl $(SPARE_SCRIPTS) $(LAYOUT_COMMON)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(ROUTER) -log $(basename $@).log flow/$(notdir $*).tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^[a-z ]+: ' $(basename $@).log || true

# timing at placement, ideal clocks
$(FLOW_DIR)/detail_place/timing_%.rpt: $(FLOW_DIR)/detail_place/detail_place.odb flow/timing.tcl
	MODE=$* $(ROUTER) -log $(FLOW_DIR)/detail_place/timing_$*.log flow/timing.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/detail_place/timing_$*.log; exit 1; }
	cat $@

# constraints, macros and supplies of the placed design: each mode in a session of its own, then the endpoints
# that no mode constrains
FLOW_CHECK_DB ?= $(FLOW_DIR)/detail_place/detail_place.odb
FLOW_CHECK_DIR ?= $(FLOW_DIR)/flow_checks
FLOW_CHECK_FUNC ?= constraints/func.sdc
FLOW_CHECK_SHIFT ?= constraints/shift.sdc

flow-checks: $(FLOW_CHECK_DB) flow/flow_checks.tcl flow/flow_checks.py
	@mkdir -p $(FLOW_CHECK_DIR)
	@status=0; \
	CHECK_DB=$(FLOW_CHECK_DB) CHECK_MODE=func CHECK_SDC="$(FLOW_CHECK_FUNC)" CHECK_ENDPOINTS=$(FLOW_CHECK_DIR)/func.txt \
	    $(ROUTER) -log $(FLOW_CHECK_DIR)/func.log flow/flow_checks.tcl > /dev/null || status=1; \
	grep "^flow check" $(FLOW_CHECK_DIR)/func.log || status=1; \
	CHECK_DB=$(FLOW_CHECK_DB) CHECK_MODE=shift CHECK_SDC="$(FLOW_CHECK_SHIFT)" CHECK_ENDPOINTS=$(FLOW_CHECK_DIR)/shift.txt \
	    $(ROUTER) -log $(FLOW_CHECK_DIR)/shift.log flow/flow_checks.tcl > /dev/null || status=1; \
	grep "^flow check" $(FLOW_CHECK_DIR)/shift.log || status=1; \
	python3 flow/flow_checks.py $(FLOW_CHECK_DIR)/func.txt $(FLOW_CHECK_DIR)/shift.txt || status=1; \
	exit $$status

# the same checks on a placed database and constraints broken on purpose; passing here is a failure
flow-checks-bad: $(FLOW_DIR)/detail_place/detail_place.odb
	@mkdir -p $(FLOW_DIR)/flow_checks_bad
	CHECK_SOURCE_DB=$(FLOW_DIR)/detail_place/detail_place.odb CHECK_DB=$(FLOW_DIR)/flow_checks_bad/bad.odb \
	    $(ROUTER) -log $(FLOW_DIR)/flow_checks_bad/break.log tests/flow/break_placed.tcl > /dev/null
	@if $(MAKE) --no-print-directory flow-checks FLOW_CHECK_DB=$(FLOW_DIR)/flow_checks_bad/bad.odb \
	    FLOW_CHECK_DIR=$(FLOW_DIR)/flow_checks_bad FLOW_CHECK_FUNC=tests/flow/bad_func.sdc; then \
	    echo "flow-checks-bad: the checks passed a broken design"; exit 1; \
	else echo "flow-checks-bad: failed as expected"; fi
