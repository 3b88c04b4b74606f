DESIGN_TOP := alyssum_sync
THREADS := 4

# sources from design.json; RTL_FILES=... on the command line overrides them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
FLOW_STAGES := floorplan scan_swap global_place stitch detail_place

# process kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
MACRO_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(FLOW_DIR)/lib/$(macro)_TT_1p8V_25C.lib)

# clk_smp's period in ns for the grade being built; empty for the base grade, whose constraints give 12.5 ns
CLK_SMP_PERIOD ?=
BENCH_PERIOD_NS = $(or $(CLK_SMP_PERIOD),12.5)

export DESIGN_TOP THREADS RTL_FILES CLK_SMP_PERIOD SYNTH_DIR FLOW_DIR PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB TYPICAL_LIB FAST_LIB
export MACRO_LEFS MACRO_LIBS

include flow/settings.mk

.PHONY: all ci signoff signoff-function synth floorplan place timing check image equivalence early clean FORCE
all: place

floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
place: $(FLOW_DIR)/detail_place/detail_place.odb
timing: $(FLOW_DIR)/detail_place/timing_func.rpt $(FLOW_DIR)/detail_place/timing_shift.rpt
image: runs/placed.png runs/units.png runs/congestion.png

# the macro views' 0.04 ns slew limit on address and mask pins stops repair; constraints/memories.sdc bounds them
$(FLOW_DIR)/lib/%.lib: $(MACRO_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# stamps change only when the content of a stage's inputs changes, so make restarts from that stage
%.inputs: FORCE
	@mkdir -p $(dir $@)
	@{ echo "$(STAMP_WORDS)$(if $(CLK_SMP_PERIOD), clk_smp $(CLK_SMP_PERIOD) $(GRADE_SETTINGS))$(if $(LAYOUT_STAMP), layout $(LAYOUT_STAMP))"; \
	    sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis, layout stages and timing at placement
include tools/tools.mk
include tools/checks.mk

# reference model, generated cases and the top-level bench
include tb/bench.mk
include tools/bench.mk

# equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# clock tree, routing, fill, final views and GDS
include tools/backend.mk

# hand-off views and report for chip integration
include tools/handoff.mk

# release 1.3's sources and their synthesis, which the compact derivative takes
include flow/eco.mk
include tools/eco.mk

# the compact derivative of release 1.5, whose routed layout is release 1.8's slot
include flow/compact.mk
include tools/compact.mk

# release 1.6's sources with the PEAK register
include flow/peak.mk
include tools/peak.mk

# release 1.8: the compact derivative respun with PEAK and the mended sources
include flow/compact_peak.mk
include tools/compact_peak.mk

# scan chain description and the shift simulation along it
include tools/scan.mk

# floorplan and scan targets of the plan, held on the placed design
check: $(FLOW_DIR)/detail_place/detail_place.odb
	python3 flow/check_floorplan.py $(FLOW_DIR)/detail_place/detail_place.def flow/settings.mk $(SC_LEF) $(MACRO_LEFS) \
	    $(FLOORPLAN_CHECK_FLAGS)

# constraints and taps of the placed design, with ideal clocks
early: $(FLOW_DIR)/detail_place/detail_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/detail_place/detail_place.def

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# continuous integration: sign-off of release 1.2's sources and of release 1.8's patched sources, the flow through
# placement with its checks, the equivalence of its netlist, the early sign-off of the placed design, and the project's
# own checks, each with a broken input
CI_STEPS := place signoff-function signoff-compact-peak-function flow-checks flow-checks-bad check compact-place \
    compact-floorplan-bad equivalence early scan-shift scan-shift-bad loop-latency loop-latency-bad reset-x reset-x-bad

# a failing step whose name is a key of signoff/pending is a listed miss: it is run and reported, with its reason,
# and does not stop the landing
ci:
	@passed=0; failed=0; missed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    elif reason=$$(grep -E "^$$step[[:space:]]" signoff/pending 2>/dev/null); then \
	        missed=$$((missed + 1)); echo "ci: $$step FAILED, a listed miss: $$reason"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$missed failing steps are listed misses in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off of release 1.8, followed by the project's own checks, its hand-off views, their checks and the
# bench on its timing netlist (flow/release.mk, output in build/release/compact-peak.log), then the digests of the
# released layouts that release 1.8's build still makes
SIGNOFF_FLAGS ?=

include flow/release.mk

.PHONY: signoff-release signoff-compact-peak signoff-compact-peak-function
signoff:
	@mkdir -p $(RELEASE_DIR)
	@cd $(RELEASE_DIR) && rm -f *.log *.start *.end *.checks summary.txt
	@case "$(SIGNOFF_PARALLEL)" in ''|*[!0-9]*|0) \
	    echo "signoff: SIGNOFF_PARALLEL='$(SIGNOFF_PARALLEL)' is not a number of sign-offs"; exit 1;; esac
	@echo "signoff: $(SIGNOFF_PARALLEL) sign-off at a time, $(THREADS) threads to placement, $(BACKEND_THREADS) after it"
	@status=0; \
	$(MAKE) --no-print-directory -k -j release-configurations || status=1; \
	echo "released-digests: started at $$(date +%H:%M)"; \
	if $(RELEASE_MAKE) released-digests > $(RELEASE_DIR)/digests.log 2>&1; then digests=passed; \
	else digests=FAILED; status=1; fi; \
	$(MAKE) --no-print-directory release-summary; \
	equal=$$(grep '^released digests: ' $(RELEASE_DIR)/digests.log | head -1); \
	printf '%-12s %s, %s\n' digests $$digests "$${equal:-see $(RELEASE_DIR)/digests.log}" \
	    | tee -a $(RELEASE_DIR)/summary.txt; \
	exit $$status

# the SRAM LEF copies that every configuration's layout checks name (signoff/alyssum_sync.common.toml)
SIGNOFF_MACRO_VIEWS := $(foreach macro,$(MACROS),$(FLOW_DIR)/lib/$(macro).lef)

signoff-release: final gds final_timing
	@status=0; \
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clocks checks flow-checks check || status=1; \
	exit $$status

signoff-compact-peak: compact-peak-final compact-final $(SIGNOFF_MACRO_VIEWS)
	@status=0; \
	signoff run signoff/$(DESIGN_TOP)_compact_peak.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-peak-checks compact-peak-handoff || status=1; \
	exit $$status

# release 1.8's patched sources (RTL, model and bench), for CI
signoff-compact-peak-function: compact-peak-sources
	signoff run signoff/$(DESIGN_TOP)_compact_peak.toml --only lock,design,bench --out build/signoff/compact-peak-function

# release 1.2 and the compact derivative of release 1.5, whose layouts release 1.8's build still makes, as built now
# against the digests of the routed DEF and final netlist that their own release runs built
# (runs/released_designs.sha256, written by flow/digests.py); then the same check with one netlist changed by a comment
# line, which must fail
RELEASED_BUILT := release-1.2 compact-1.5
.PHONY: released-digests released-digests-bad
released-digests: final compact-final
	python3 flow/digests.py check runs/released_designs.sha256 $(addprefix --design ,$(RELEASED_BUILT))
	@$(MAKE) --no-print-directory released-digests-bad

released-digests-bad: final
	@mkdir -p build/digests_bad
	{ cat $(FINAL_DIR)/$(DESIGN_TOP).v; echo "// changed"; } > build/digests_bad/$(DESIGN_TOP).v
	@if python3 flow/digests.py check runs/released_designs.sha256 $(addprefix --design ,$(RELEASED_BUILT)) \
	    --replace $(FINAL_DIR)/$(DESIGN_TOP).v=build/digests_bad/$(DESIGN_TOP).v; then \
	    echo "released-digests-bad: the check passed a changed netlist"; exit 1; \
	else echo "released-digests-bad: failed as expected on the changed netlist"; fi

# picture of the placed design
runs/placed.png: $(FLOW_DIR)/detail_place/detail_place.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW_DIR)/detail_place/detail_place.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd out=$@ -rd width=1000 -rd height=640

# placement coloured by unit with the macros named, and the overflow left after the global route and its repairs
runs/units.png: $(FLOW_DIR)/detail_place/detail_place.odb flow/unit_picture.py
	klayout -zz -r flow/unit_picture.py -rd def_file=$(FLOW_DIR)/detail_place/detail_place.def \
	    -rd lefs="$(SC_LEF) $(MACRO_LEFS)" -rd out=$@ -rd width=800 -rd height=530
runs/congestion.png: $(FLOW_DIR)/global_route/global_route.odb flow/unit_picture.py
	klayout -zz -r flow/unit_picture.py -rd def_file=$(FLOW_DIR)/cts_repair/cts_repair.def \
	    -rd congestion=$(FLOW_DIR)/global_route/congestion_repaired.rpt \
	    -rd lefs="$(SC_LEF) $(MACRO_LEFS)" -rd out=$@ -rd width=800 -rd height=530

# the compact derivative's placement with the overflow left after its global route and repairs
runs/compact_congestion.png: $(COMPACT_DIR)/flow/global_route/global_route.odb flow/unit_picture.py
	klayout -zz -r flow/unit_picture.py -rd def_file=$(COMPACT_DIR)/flow/cts_repair/cts_repair.def \
	    -rd congestion=$(COMPACT_DIR)/flow/global_route/congestion_repaired.rpt \
	    -rd lefs="$(SC_LEF) $(MACRO_LEFS)" -rd out=$@ -rd width=800 -rd height=530

# picture of the compact derivative's routed design
runs/compact.png: $(COMPACT_DIR)/flow/final/$(DESIGN_TOP).def flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd def_file=$< -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd out=$@ \
	    -rd width=1000 -rd height=640

# the respin with PEAK: its PEAK registers (the maximum's capture flip-flops, the mean register and the read-data
# register) in dark blue and its spare cells in light blue; it uses no spare, so the used list is empty
runs/compact_peak.png: $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).def flow/peak_picture.py
	klayout -zz -r flow/peak_picture.py -rd def_file=$< -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd used=/dev/null \
	    -rd ends="u_corr_peak.peak_maximum u_corr_peak.mean_held u_ahb_regs.u_register_side.held_read_data" -rd out=$@ \
	    -rd width=1000 -rd height=660

# every mask of the respin against release 1.5's GDS (build/compact_peak/handoff/alyssum_sync_masks.csv). The
# comparison exits with 1 when a base or grid layer differs, which new base layers must; 0 (no base layer changed)
# or 2 (an input not read) stops make
COMPACT_PEAK_MASKS := $(COMPACT_PEAK_DIR)/handoff/$(DESIGN_TOP)_masks.csv
.PHONY: compact-peak-masks
compact-peak-masks: flow/mask_compare.py
	@test -f $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).gds || { echo "compact-peak-masks: make compact-peak-final first"; exit 1; }
	@mkdir -p $(dir $(COMPACT_PEAK_MASKS))
	@python3 flow/mask_compare.py compare $(COMPACT_PEAK_SLOT_GDS) $(COMPACT_PEAK_FLOW_DIR)/final/$(DESIGN_TOP).gds \
	    $(COMPACT_PEAK_MASKS) --threads $(THREADS); status=$$?; \
	if [ $$status -eq 1 ]; then echo "compact-peak-masks: base layers differ from release 1.5's, as a respin's must"; \
	else echo "compact-peak-masks: comparison exited with $$status, not 1"; exit 1; fi

# where the global route's overflow after its repairs lies, in the places that release 1.5's record names (the north
# mouth of the channel between replay hi and FIFO lo, above replay hi's north-east corner, under the PN table's
# south-west corner) and two more (the north pins' top, the register side at the foot of the channel between the drift
# table and FIFO hi): release 1.5's layout, the respin's and each draw of a respin trial (TRIAL)
CONGESTION_REGIONS := --region mouth=1350,300,1650,450 --region replay_hi_corner=1350,450,1500,600 \
    --region pn_corner=450,750,600,1050 --region north_pins=1450,1250,1750,1406.24 \
    --region register_side=1450,850,1650,1000
.PHONY: compact-peak-congestion
compact-peak-congestion: flow/congestion_summary.py
	@for report in $(COMPACT_DIR)/flow/global_route/congestion_repaired.rpt \
	    $(COMPACT_PEAK_FLOW_DIR)/global_route/congestion_repaired.rpt \
	    $(if $(TRIAL),$(wildcard $(COMPACT_PEAK_DIR)/trials/$(TRIAL)/d*/global_route/congestion_repaired.rpt)); do \
	    echo "== $$report"; python3 flow/congestion_summary.py $$report $(CONGESTION_REGIONS) --top 6 || exit 1; done

clean:
	rm -rf $(SYNTH_DIR) $(addprefix $(FLOW_DIR)/,$(FLOW_STAGES) equivalence lib)
