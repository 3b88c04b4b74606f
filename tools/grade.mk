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

.PHONY: grade84-sources grade84-synth grade84-place grade84-final grade84-checks grade84-handoff grade84-paths
grade84-sources: $(GRADE_SOURCE_DIR)/patched

grade84-synth: $(GRADE_SOURCE_DIR)/patched
	@$(GRADE_MAKE) synth

grade84-place: $(GRADE_SOURCE_DIR)/patched $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) place timing

grade84-final: $(GRADE_SOURCE_DIR)/patched $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) final gds final_timing

grade84-paths: grade84-final
	@$(GRADE_MAKE) clocks worst-paths

grade84-checks: grade84-final
	@$(GRADE_MAKE) clocks flow-checks check reset-x scan-shift-routed loop-latency reset-timing

grade84-handoff: grade84-final
	@$(GRADE_MAKE) BENCH_FILES="$(addprefix $(GRADE_SOURCE_DIR)/,$(BENCH_FILES))" \
	    CASE_FILES="$(wildcard $(GRADE_SOURCE_DIR)/tests/cases/*/*.hex)" \
	    handoff handoff-check handoff-check-bad gate-sim gate-sim-bad
	@$(MAKE) --no-print-directory grade84-slot

# the grade's abstract against release 1.3's: size, every pin's direction, use and shapes, supply pins included;
# then the same check on a copy with one met5 supply stripe moved by 0.02 um, which must fail
GRADE_SLOT_LEF := $(ECO_DIR)/handoff/$(DESIGN_TOP).lef
GRADE_LEF := $(GRADE_DIR)/handoff/$(DESIGN_TOP).lef

.PHONY: grade84-slot
grade84-slot: flow/slot_check.py
	@$(ECO_MAKE) $(GRADE_SLOT_LEF)
	python3 flow/slot_check.py $(GRADE_SLOT_LEF) $(GRADE_LEF)
	@mkdir -p $(GRADE_DIR)/handoff/work/slot_bad
	awk '!moved && /^ *RECT / && previous ~ /LAYER met5/ { $$3 = sprintf("%.2f", $$3 + 0.02); moved = 1 } \
	    { previous = $$0; print }' $(GRADE_LEF) > $(GRADE_DIR)/handoff/work/slot_bad/$(DESIGN_TOP).lef
	@! cmp -s $(GRADE_LEF) $(GRADE_DIR)/handoff/work/slot_bad/$(DESIGN_TOP).lef
	@if python3 flow/slot_check.py $(GRADE_SLOT_LEF) $(GRADE_DIR)/handoff/work/slot_bad/$(DESIGN_TOP).lef; then \
	    echo "grade84-slot: the check passed an abstract with a supply stripe moved"; exit 1; \
	else echo "grade84-slot: failed as expected on the moved supply stripe"; fi
endif
