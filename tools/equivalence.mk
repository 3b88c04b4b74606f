EQUIVALENCE := eqcheck
EQUIVALENCE_THREADS := 8
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
FLOW_NETLIST := $(FLOW_DIR)/detail_place/$(DESIGN_TOP).v

# the layout writes its netlist beside the database
$(FLOW_DIR)/detail_place/$(DESIGN_TOP).v: $(FLOW_DIR)/detail_place/detail_place.odb ;

# the RTL ties scan_out low and the chains drive it, so it leaves the reference and both netlists
WITHOUT_SCAN_OUT = perl -0pe 's/(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(",", $$2)) . $$3/se;' \
    -e 's/output\s*\[7:0\]\s*scan_out\s*;/wire [7:0] scan_out;/'

$(EQUIVALENCE_DIR)/in/reference.v: $(RTL_FILES) $(MACRO_LIBS) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	    || { tail $(EQUIVALENCE_DIR)/reference.log; exit 1; }

$(EQUIVALENCE_DIR)/in/synthesis.v: $(SYNTH_DIR)/$(DESIGN_TOP).v
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(SYNTH_DIR)/stages $(@D)/stages
	$(WITHOUT_SCAN_OUT) $< > $@

$(EQUIVALENCE_DIR)/in/placed.v: $(FLOW_NETLIST)
	@mkdir -p $(@D)
	$(WITHOUT_SCAN_OUT) $< > $@

# job of one step: name, golden, candidate, extra keys, wall-clock budget in seconds; registers pair by behaviour,
# because the RTL has unread bits that synthesis drops and the placed netlist has lockup latches, none with a partner
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2)', 'in/reference.v.boxes']"; \
	  echo "  - ['in/$(3)', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: ['$(realpath $(SLOW_LIB))'$(foreach lib,$(MACRO_LIBS),, '$(realpath $(lib))')]"; \
	  echo "mode: settled"; \
	  echo "golden_x: free"; \
	  $(foreach line,$(4),echo "$(subst @, ,$(line))";) \
	  echo "clock: [clk_smp, clk_fec, clk_ahb, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: $(1).json"; \
	  echo "log_file: $(1).log"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(5)"; } > $(EQUIVALENCE_DIR)/$(1).yaml
endef

# The placed netlist is proved in two steps that meet at the synthesized netlist. The stage files lead the checker
# from the RTL to the netlist as synthesis wrote it, but not to the one that the layout writes back, so a single
# proof from the RTL to the placed netlist ends with no relation between the registers.

# the RTL against the synthesized netlist, guided by synthesis's stages
$(EQUIVALENCE_DIR)/synthesis.yaml: $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/synthesis.v tools/equivalence.mk
	$(call equivalence_job,synthesis,reference.v,synthesis.v,coarse_cells:@true hints:@['in/stages'],420)

# the synthesized netlist against the placed one
$(EQUIVALENCE_DIR)/placement.yaml: $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_DIR)/in/synthesis.v \
    $(EQUIVALENCE_DIR)/in/placed.v tools/equivalence.mk
	$(call equivalence_job,placement,synthesis.v,placed.v,,180)

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder, inputs below
equivalence: $(EQUIVALENCE_DIR)/synthesis.yaml $(EQUIVALENCE_DIR)/placement.yaml
	cd -P $(EQUIVALENCE_DIR) || exit 1; \
	status=0; \
	for job in synthesis placement; do \
	    $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1 || status=$$?; \
	    echo "$$job: $$(grep -h 'Verdict:' $$job.out | sed 's/^.*Verdict: //')"; \
	done; \
	exit $$status
