SIMULATOR := poppy sim --threads $(THREADS) --seed 1
CHECK_DIR := build/checks

# the wrappers' kit cells run on the kit's functional models, the SRAMs on the testbench's models
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MODEL_FLAGS := +define+FUNCTIONAL +define+UNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v
MACRO_MODELS := tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv

# the verdict is the log's line that starts with the check's name and PASS; a failure shows all its lines
define verdict
status=$$?; grep -q -E '^$(1): PASS' $(2) || status=1; \
    if [ $$status = 0 ]; then grep -E '^$(1): PASS' $(2); \
    else grep -E '^$(1): ' $(2) || { echo "$(1): FAIL, no verdict"; tail -5 $(2); }; fi; exit $$status
endef

# a bad input must make its check fail by the check's own verdict
define expect_failure
grep -q -E '^$(1): FAIL' $(2) && echo "$(1): failed on the bad input, as it must"
endef

.PHONY: checks reset-x reset-x-bad loop-latency loop-latency-bad reset-timing reset-timing-bad
checks: reset-x scan-shift scan-shift-routed loop-latency reset-timing

# four-state reset simulation of the RTL
CHECK_RTL = $(or $(RTL_FILES),$(wildcard rtl/*.sv))

define reset_x
mkdir -p $(dir $(1)); \
    $(SIMULATOR) $(MODEL_FLAGS) $(2) $(MACRO_MODELS) tb/reset_x_tb.sv --top reset_x_tb > $(1) 2>&1; \
    $(call verdict,reset-x,$(1))
endef

reset-x:
	@$(call reset_x,$(CHECK_DIR)/reset/sim.log,$(CHECK_RTL))

# the bad input: the bus side's ready register loses its reset
BAD_RTL_DIR := $(CHECK_DIR)/reset_bad/rtl

reset-x-bad:
	@rm -rf $(BAD_RTL_DIR)
	@mkdir -p $(BAD_RTL_DIR)
	@cp $(CHECK_RTL) $(BAD_RTL_DIR)/
	@sed -i -e '/if (!rst_n) begin/,/end else/{/ahb_hreadyout <= /d}' $(BAD_RTL_DIR)/ahb_bus_side.sv
	@! cmp -s rtl/ahb_bus_side.sv $(BAD_RTL_DIR)/ahb_bus_side.sv
	@! ( $(call reset_x,$(CHECK_DIR)/reset_bad/sim.log,$(addprefix $(BAD_RTL_DIR)/,$(notdir $(CHECK_RTL)))) )
	@$(call expect_failure,reset-x,$(CHECK_DIR)/reset_bad/sim.log)

# register stages on the longest path of the timing loop in the synthesized netlist, at most 8
define loop_latency
mkdir -p $(dir $(1)); \
    python3 flow/loop_latency.py $(2) $(SLOW_LIB) $(MACRO_LIBS) --limit 8 > $(1) 2>&1; \
    $(call verdict,loop-latency,$(1))
endef

loop-latency: $(SYNTH_DIR)/$(DESIGN_TOP).v $(MACRO_LIBS)
	@$(call loop_latency,$(CHECK_DIR)/loop/loop.log,$(SYNTH_DIR)/$(DESIGN_TOP).v)

# the bad input: one more flop in front of every step_base register, on the integral path only
loop-latency-bad: $(SYNTH_DIR)/$(DESIGN_TOP).v $(MACRO_LIBS)
	@mkdir -p $(CHECK_DIR)/loop_bad
	@python3 tests/loop/extra_stage.py $(SYNTH_DIR)/$(DESIGN_TOP).v $(CHECK_DIR)/loop_bad/$(DESIGN_TOP).v
	@! ( $(call loop_latency,$(CHECK_DIR)/loop_bad/loop.log,$(CHECK_DIR)/loop_bad/$(DESIGN_TOP).v) )
	@$(call expect_failure,loop-latency,$(CHECK_DIR)/loop_bad/loop.log)

# recovery and removal from rst_ahb_n on the routed design, in func at the three corners; the database is not a
# prerequisite, so that the check reads the layout as it stands and fails where there is none
FINAL_STAGE_DIR = $(FLOW_DIR)/final

define reset_timing
mkdir -p $(dir $(1)); \
    DATABASE=$(FINAL_STAGE_DIR)/$(DESIGN_TOP).odb SPEF_DIR=$(FINAL_STAGE_DIR) SDC=$(2) REPORT=$(basename $(1)).rpt \
    $(ROUTER) flow/reset_timing.tcl > $(1) 2>&1; \
    $(call verdict,reset-timing,$(1))
endef

reset-timing:
	@$(call reset_timing,$(CHECK_DIR)/reset_timing/timing.log,constraints/func.sdc)

# the bad input: rst_ahb_n released 19.5 ns after the edge, which leaves no room for recovery
BAD_SDC_DIR := $(CHECK_DIR)/reset_timing_bad/constraints

reset-timing-bad:
	@rm -rf $(BAD_SDC_DIR)
	@mkdir -p $(BAD_SDC_DIR)
	@cp constraints/*.sdc $(BAD_SDC_DIR)/
	@sed -i -e '/rst_ahb_n/s/-max 11.000/-max 19.500/' $(BAD_SDC_DIR)/ahb.sdc
	@! cmp -s constraints/ahb.sdc $(BAD_SDC_DIR)/ahb.sdc
	@! ( $(call reset_timing,$(CHECK_DIR)/reset_timing_bad/timing.log,$(BAD_SDC_DIR)/func.sdc) )
	@$(call expect_failure,reset-timing,$(CHECK_DIR)/reset_timing_bad/timing.log)
