# functional ECO of release 1.3 on the routed database of release 1.2
ECO_DIR := build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_START := $(FINAL_DIR)/$(DESIGN_TOP).odb
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py tests/cases/*/*.hex)

# the rules below make the ECO's own files; the final views and checks come from the release's rules, run again
# with the ECO's folders
ifeq ($(ECO_VIEWS),)

# the patched copy of the sources; the bench patch regenerates its cases inside the copy
$(ECO_SOURCE_DIR)/source.inputs: $(ECO_PATCHES) $(ECO_SOURCES)
$(ECO_SOURCE_DIR)/source.inputs: private STAMP_WORDS = $(ECO_PATCHES) $(ECO_CASES)

$(ECO_SOURCE_DIR)/patched: $(ECO_SOURCE_DIR)/source.inputs
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tests
	cp -r rtl tb model tests $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE_DIR) < $$patch || exit 1; done
	$(if $(ECO_CASES),cd $(ECO_SOURCE_DIR) && python3 model/gen_cases.py $(ECO_CASES))
	touch $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SOURCE_DIR)/patched

# synthesis of the patched RTL, with the release's own script and constraints
eco-synth: $(ECO_SOURCE_DIR)/patched
	@$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

endif
