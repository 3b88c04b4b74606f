ifeq ($(PEAK_VIEWS),)

# the patched copy of the sources
$(PEAK_SOURCE_DIR)/source.inputs: $(PEAK_PATCHES) $(ECO_SOURCES) $(wildcard peak/cases/*/*.hex) flow/peak.mk
$(PEAK_SOURCE_DIR)/source.inputs: private STAMP_WORDS = $(PEAK_PATCHES) $(PEAK_CASES) $(PEAK_CASE_DIRS)

$(PEAK_SOURCE_DIR)/patched: $(PEAK_SOURCE_DIR)/source.inputs
	rm -rf $(PEAK_SOURCE_DIR)/rtl $(PEAK_SOURCE_DIR)/tb $(PEAK_SOURCE_DIR)/model $(PEAK_SOURCE_DIR)/tests
	cp -r rtl tb model tests $(PEAK_SOURCE_DIR)/
	for patch in $(PEAK_PATCHES); do patch -s -p1 -d $(PEAK_SOURCE_DIR) < $$patch || exit 1; done
	$(if $(PEAK_CASES),cd $(PEAK_SOURCE_DIR) && python3 model/gen_cases.py $(PEAK_CASES))
	$(if $(PEAK_CASE_DIRS),cp -r $(PEAK_CASE_DIRS) $(PEAK_SOURCE_DIR)/tests/cases/)
	touch $@

.PHONY: peak-sources peak-synth
peak-sources: $(PEAK_SOURCE_DIR)/patched

# synthesis of the patched RTL with the release's own script and constraints: the reference of the equivalence
peak-synth: $(PEAK_SOURCE_DIR)/patched
	@$(MAKE) --no-print-directory $(PEAK_SYNTH_DIR)/$(DESIGN_TOP).v SYNTH_DIR=$(PEAK_SYNTH_DIR) RTL_FILES="$(PEAK_RTL_FILES)"

endif
