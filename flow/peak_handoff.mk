# hand-off lists of the PEAK change: the masks that change between release 1.5's GDS and the change's, the used and
# free spare cells and the moved pins, each with a check that is also run on a broken input and must fail there
PEAK_HANDOFF_DIR = $(PEAK_DIR)/handoff
PEAK_HANDOFF_WORK = $(PEAK_HANDOFF_DIR)/work
PEAK_START_DEF = $(COMPACT_DIR)/flow/final/$(DESIGN_TOP).def
PEAK_START_GDS = $(COMPACT_DIR)/flow/final/$(DESIGN_TOP).gds
PEAK_FINAL_DEF = $(PEAK_DIR)/flow/final/$(DESIGN_TOP).def
PEAK_FINAL_GDS = $(PEAK_DIR)/flow/final/$(DESIGN_TOP).gds
PEAK_USED_SPARES = $(PEAK_HANDOFF_DIR)/$(DESIGN_TOP)_used_spares.csv
PEAK_FREE_SPARES = $(PEAK_HANDOFF_DIR)/$(DESIGN_TOP)_free_spares.csv
PEAK_MOVED_PINS = $(PEAK_HANDOFF_DIR)/$(DESIGN_TOP)_moved_pins.csv
PEAK_MASKS = $(PEAK_HANDOFF_DIR)/$(DESIGN_TOP)_masks.csv

# a standard cell of the peak unit in release 1.5, moved by one site in the negative test of the mask comparison
PEAK_MOVED_CELL := u_corr_peak._17227_

# runs a check that must fail with FAIL lines of its own; a pass, or an exit without them (a crash, an input that
# cannot be read), stops make
peak_must_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "$(3): the check passed"; exit 1; \
    elif grep -q '^FAIL  ' $(2); then grep '^FAIL  ' $(2) | head -3; echo "$(3): failed as expected"; \
    else cat $(2); echo "$(3): the check did not run"; exit 1; fi

.PHONY: peak-masks peak-masks-bad peak-spares
peak-masks: flow/mask_compare.py
	@test -f $(PEAK_FINAL_GDS) || { echo "peak-masks: no $(PEAK_FINAL_GDS)"; exit 1; }
	@mkdir -p $(PEAK_HANDOFF_DIR)
	python3 flow/mask_compare.py compare $(PEAK_START_GDS) $(PEAK_FINAL_GDS) $(PEAK_MASKS) --threads $(THREADS)

# release 1.5's GDS against itself must pass, and against a copy with one cell moved by 0.46 um must fail on the
# base layers
peak-masks-bad: flow/mask_compare.py
	@mkdir -p $(PEAK_HANDOFF_WORK)/masks_bad
	python3 flow/mask_compare.py compare $(PEAK_START_GDS) $(PEAK_START_GDS) $(PEAK_HANDOFF_WORK)/masks_same.csv \
	    --threads $(THREADS)
	python3 flow/mask_compare.py move $(PEAK_START_GDS) $(PEAK_HANDOFF_WORK)/masks_bad/$(DESIGN_TOP).gds $(PEAK_MOVED_CELL)
	@$(call peak_must_fail,python3 flow/mask_compare.py compare $(PEAK_START_GDS) \
	    $(PEAK_HANDOFF_WORK)/masks_bad/$(DESIGN_TOP).gds $(PEAK_HANDOFF_WORK)/masks_bad.csv --threads $(THREADS),\
	    $(PEAK_HANDOFF_WORK)/masks_bad.log,peak-masks-bad)

# every spare cell keeps its kind and place (release 1.5's committed list); the broken copies leave out the first
# row of each list, so an empty used or moved-pin list, which the change cannot have, also stops make
peak-spares: flow/spare_list.py
	@test -f $(PEAK_FINAL_DEF) || { echo "peak-spares: no $(PEAK_FINAL_DEF)"; exit 1; }
	@mkdir -p $(PEAK_HANDOFF_WORK)/spares_bad
	python3 flow/spare_list.py check $(PEAK_FINAL_DEF) runs/compact_spares.csv
	python3 flow/spare_list.py used $(PEAK_FINAL_DEF) $(PEAK_USED_SPARES)
	python3 flow/spare_list.py check-used $(PEAK_FINAL_DEF) $(PEAK_USED_SPARES)
	python3 flow/spare_list.py free $(PEAK_FINAL_DEF) $(PEAK_FREE_SPARES)
	python3 flow/spare_list.py check-free $(PEAK_FINAL_DEF) $(PEAK_FREE_SPARES)
	python3 flow/spare_list.py moved $(PEAK_START_DEF) $(PEAK_FINAL_DEF) $(PEAK_MOVED_PINS)
	python3 flow/spare_list.py check-moved $(PEAK_START_DEF) $(PEAK_FINAL_DEF) $(PEAK_MOVED_PINS)
	awk 'NR != 3' $(PEAK_USED_SPARES) > $(PEAK_HANDOFF_WORK)/spares_bad/used.csv
	awk 'NR != 3' $(PEAK_FREE_SPARES) > $(PEAK_HANDOFF_WORK)/spares_bad/free.csv
	awk 'NR != 3' $(PEAK_MOVED_PINS) > $(PEAK_HANDOFF_WORK)/spares_bad/moved.csv
	@$(call peak_must_fail,python3 flow/spare_list.py check-used $(PEAK_FINAL_DEF) \
	    $(PEAK_HANDOFF_WORK)/spares_bad/used.csv,$(PEAK_HANDOFF_WORK)/spares_bad/used.log,peak-spares used)
	@$(call peak_must_fail,python3 flow/spare_list.py check-free $(PEAK_FINAL_DEF) \
	    $(PEAK_HANDOFF_WORK)/spares_bad/free.csv,$(PEAK_HANDOFF_WORK)/spares_bad/free.log,peak-spares free)
	@$(call peak_must_fail,python3 flow/spare_list.py check-moved $(PEAK_START_DEF) $(PEAK_FINAL_DEF) \
	    $(PEAK_HANDOFF_WORK)/spares_bad/moved.csv,$(PEAK_HANDOFF_WORK)/spares_bad/moved.log,peak-spares moved pins)
