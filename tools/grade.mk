# the 84 MHz grade, built in a folder of its own by the release's rules with clk_smp at the grade's period
GRADE_DIR := build/grade84
GRADE_SOURCE_DIR := $(GRADE_DIR)/src
GRADE_RTL_FILES := $(addprefix $(GRADE_SOURCE_DIR)/,$(RTL_FILES))

ifeq ($(GRADE_VIEWS),)

$(GRADE_PIN_SOURCE): $(FLOW_DIR)/floorplan/floorplan.odb ;

# the patched copy of the sources: release 1.3's RTL and bench, and the grade's bench patch
$(GRADE_SOURCE_DIR)/source.inputs: $(GRADE_PATCHES) $(ECO_SOURCES) flow/grade84.mk
$(GRADE_SOURCE_DIR)/source.inputs: private STAMP_WORDS = $(GRADE_PATCHES) $(GRADE_CASES)

$(GRADE_SOURCE_DIR)/patched: $(GRADE_SOURCE_DIR)/source.inputs
	rm -rf $(GRADE_SOURCE_DIR)/rtl $(GRADE_SOURCE_DIR)/tb $(GRADE_SOURCE_DIR)/model $(GRADE_SOURCE_DIR)/tests
	cp -r rtl tb model tests $(GRADE_SOURCE_DIR)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SOURCE_DIR) < $$patch || exit 1; done
	$(if $(GRADE_CASES),cd $(GRADE_SOURCE_DIR) && python3 model/gen_cases.py $(GRADE_CASES))
	touch $@

# the release's rules, run again with the grade's folders, period and settings
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_VIEWS=1 ECO_VIEWS=1 CLK_SMP_PERIOD=$(GRADE_PERIOD) \
    FLOW_DIR=$(GRADE_DIR)/flow SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(GRADE_RTL_FILES)" \
    CHECK_DIR=$(GRADE_DIR)/checks HANDOFF_DIR=$(GRADE_DIR)/handoff $(GRADE_SETTINGS)

.PHONY: grade84-sources grade84-synth grade84-place grade84-final grade84-checks grade84-handoff
grade84-sources: $(GRADE_SOURCE_DIR)/patched

grade84-synth: $(GRADE_SOURCE_DIR)/patched
	@$(GRADE_MAKE) synth

grade84-place: $(GRADE_SOURCE_DIR)/patched $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) place timing

grade84-final: $(GRADE_SOURCE_DIR)/patched $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) final gds final_timing

grade84-checks: grade84-final
	@$(GRADE_MAKE) clocks reset-x scan-shift-routed loop-latency reset-timing

grade84-handoff: grade84-final
	@$(GRADE_MAKE) BENCH_FILES="$(addprefix $(GRADE_SOURCE_DIR)/,$(BENCH_FILES))" \
	    CASE_FILES="$(wildcard $(GRADE_SOURCE_DIR)/tests/cases/*/*.hex)" \
	    handoff handoff-check handoff-check-bad gate-sim gate-sim-bad
endif
