SYNTHESIS := gatesyn
ROUTER := laypnr -exit -no_splash -threads $(THREADS)

# synthesis
$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(MACRO_LIBS) $(MACRO_LEFS)
$(SYNTH_DIR)/synth.inputs: STAMP_WORDS = $(DESIGN_TOP) $(RTL_FILES) $(DONT_USE_CELLS)

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages
	SDC=constraints/func.sdc DONT_USE_CELLS="$(DONT_USE_CELLS)" $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04|PROOF)' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
	python3 flow/unit_cells.py $< $(SLOW_LIB) $(MACRO_LEFS)

# floorplan
$(FLOW_DIR)/floorplan/floorplan.inputs: $(SYNTH_DIR)/$(DESIGN_TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/power.tcl flow/liberty.tcl flow/settings.mk $(wildcard constraints/*.sdc)
$(FLOW_DIR)/floorplan/floorplan.odb: export NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/liberty.tcl flow/settings.mk $(wildcard constraints/*.sdc)

$(FLOW_DIR)/scan_swap/scan_swap.inputs: $(FLOW_DIR)/floorplan/floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
$(FLOW_DIR)/global_place/global_place.inputs: $(FLOW_DIR)/scan_swap/scan_swap.odb flow/global_place.tcl $(LAYOUT_COMMON)
$(FLOW_DIR)/stitch/stitch.inputs: $(FLOW_DIR)/global_place/global_place.odb flow/stitch.tcl $(LAYOUT_COMMON)
$(FLOW_DIR)/detail_place/detail_place.inputs: $(FLOW_DIR)/stitch/stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON)

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	$(ROUTER) -log $(basename $@).log flow/$(notdir $*).tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^[a-z ]+: ' $(basename $@).log || true

# timing at placement, ideal clocks
$(FLOW_DIR)/detail_place/timing_%.rpt: $(FLOW_DIR)/detail_place/detail_place.odb flow/timing.tcl
	MODE=$* $(ROUTER) -log $(FLOW_DIR)/detail_place/timing_$*.log flow/timing.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/detail_place/timing_$*.log; exit 1; }
	cat $@
