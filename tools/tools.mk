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


# equivalence of the last netlist of the flow (scan stitched, scan_en held at 0, scan outputs taken off) with the RTL;
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder, inputs below
EQUIVALENCE := eqcheck
EQUIVALENCE_DIR = $(realpath $(FLOW_DIR))/equivalence
FLOW_NETLIST := $(FLOW_DIR)/detail_place/$(DESIGN_TOP).v

$(FLOW_DIR)/equivalence/job.yaml: $(FLOW_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v $(RTL_FILES) tools/tools.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(@D)/in/findings.txt -o $(@D)/in/reference.v $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	    || { tail $(@D)/reference.log; exit 1; }
	perl -0pe 's/(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(",", $$2)) . $$3/se;' \
	    -e 's/output\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/' $(FLOW_NETLIST) > $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: ['$(SLOW_LIB)'$(foreach lib,$(MACRO_LIBS),, '$(realpath $(lib))')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_smp, clk_fec, clk_ahb, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; } > $@

equivalence: $(FLOW_DIR)/equivalence/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 run.log; exit $$status
