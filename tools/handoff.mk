HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ROUTER := laypnr -exit -no_splash -threads $(THREADS)
HANDOFF_TIMER := sta -no_init -no_splash -exit
HANDOFF_MODES := func shift
HANDOFF_SCENES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
HANDOFF_LIBS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(scene).lib)
HANDOFF_SPEFS := $(foreach rc,max nom min,$(HANDOFF_DIR)/$(DESIGN_TOP)_$(rc).spef)
HANDOFF_SDCS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(scene).sdc)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP)_lvs.v
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_NETLISTS) \
    $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_TIMING := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/timing_$(scene).log)

# cell Liberty and parasitics of each corner
HANDOFF_CELL_LIB_ss_100C_1v60 := $(SLOW_LIB)
HANDOFF_CELL_LIB_tt_025C_1v80 := $(TYPICAL_LIB)
HANDOFF_CELL_LIB_ff_n40C_1v95 := $(FAST_LIB)
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min

# mode and corner of a scene stem such as func_ss_100C_1v60
scene_mode = $(firstword $(subst _, ,$(1)))
scene_corner = $(patsubst $(call scene_mode,$(1))_%,%,$(1))

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(DESIGN_TOP)_scan.json $(HANDOFF_WORK)/liberty_check.log \
    $(HANDOFF_DIR)/report.txt
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(DESIGN_TOP)_scan.json $(HANDOFF_DIR)/report.txt
handoff-check: $(HANDOFF_WORK)/liberty_check.log $(HANDOFF_WORK)/plain_check.log $(HANDOFF_WORK)/timing_check.log

# the final design's parasitics come with its DEF
$(foreach rc,max nom min,$(FINAL_DIR)/$(rc).spef): $(FINAL_DIR)/$(DESIGN_TOP).def
	test -s $@

# copies of the layout stream and the parasitics of each RC corner
define copy_view
@mkdir -p $(dir $@)
test -s $<
cp $< $@ || { rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(copy_view)
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DIR)/%.spef
	$(copy_view)

# netlists from the routed DEF: with supplies and every cell for LVS, and without taps, fill and decap for timing
# and simulation
$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(FINAL_DIR)/$(DESIGN_TOP).def flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@ $(HANDOFF_DIR)/$(DESIGN_TOP)_lvs.v
	FINAL_DIR=$(FINAL_DIR) TIMING_NETLIST=$@ LAYOUT_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP)_lvs.v \
	    $(HANDOFF_ROUTER) -log $(HANDOFF_WORK)/netlist.log flow/handoff_netlist.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; rm -f $@; exit 1; }
	grep '^netlist: ' $(HANDOFF_WORK)/netlist.log
	test -s $(HANDOFF_DIR)/$(DESIGN_TOP)_lvs.v || { rm -f $@; exit 1; }
	test -s $@
$(HANDOFF_DIR)/$(DESIGN_TOP)_lvs.v: $(HANDOFF_DIR)/$(DESIGN_TOP).v
	test -s $@

# plain constraints of each mode and corner, with the port budgets counted from that corner's clock arrival
$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_SPEFS) \
    $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl flow/handoff_plain.tcl $(MACRO_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	MODE=$(call scene_mode,$*) CORNER=$(call scene_corner,$*) CELL_LIB=$(HANDOFF_CELL_LIB_$(call scene_corner,$*)) \
	    NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_RC_$(call scene_corner,$*)).spef \
	    OUTPUT=$@ $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^handoff sdc: ' $(HANDOFF_WORK)/sdc_$*.log
	tclsh flow/handoff_plain.tcl $@ || { rm -f $@; exit 1; }

# the same constraints without the driving cells, for the timing views
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc
	grep -v '^set_driving_cell ' $< > $@.part
	! grep -q set_driving_cell $@.part
	mv $@.part $@

# abstract with pins, power pins and obstructions
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(FINAL_DIR)/$(DESIGN_TOP).def flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@start=$$(date +%s); \
	FINAL_DIR=$(FINAL_DIR) OUTPUT=$@ $(HANDOFF_ROUTER) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }; \
	echo "abstract: $$(( $$(date +%s) - start )) s"
	grep '^abstract: ' $(HANDOFF_WORK)/abstract.log
	test -s $@ || { rm -f $@; exit 1; }

# timing views of both modes, one session a corner, each on the parasitics of its RC corner
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).def $(HANDOFF_WORK)/views_%.sdc \
    $(foreach rc,max nom min,$(FINAL_DIR)/$(rc).spef) flow/handoff_liberty.tcl $(MACRO_LIBS)
	@rm -f $@
	@start=$$(date +%s); \
	FINAL_DIR=$(FINAL_DIR) MODE=$(call scene_mode,$*) CORNER=$(call scene_corner,$*) VIEW_SDC=$(HANDOFF_WORK)/views_$*.sdc \
	    OUTPUT=$@ $(HANDOFF_ROUTER) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff_liberty.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }; \
	echo "liberty $*: $$(( $$(date +%s) - start )) s"
	grep '^liberty: ' $(HANDOFF_WORK)/liberty_$*.log
	test -s $@ || { rm -f $@; exit 1; }

# each view read back by the timer, with every port of the netlist
define liberty_check
status=0; for scene in $(HANDOFF_SCENES); do \
    mode=$${scene%%_*}; corner=$${scene#*_}; \
    MODE=$$mode CORNER=$$corner VIEW=$(1)/$(DESIGN_TOP)_$$scene.lib NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v \
    CELL_LIB=$(SLOW_LIB) $(HANDOFF_TIMER) flow/handoff_check.tcl > $(2)_$$scene.log 2>&1 || status=1; \
    grep '^liberty check: ' $(2)_$$scene.log || { echo "liberty check: $$scene FAIL, no verdict"; status=1; }; \
done; exit $$status
endef

$(HANDOFF_WORK)/liberty_check.log: $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN_TOP).v flow/handoff_check.tcl
	@$(call liberty_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/liberty_check)
	cat $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/liberty_check_$(scene).log) > $@

# the hand-off constraints hold only plain commands on full names
$(HANDOFF_WORK)/plain_check.log: $(HANDOFF_SDCS) flow/handoff_plain.tcl
	tclsh flow/handoff_plain.tcl $(HANDOFF_SDCS) > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

# the block's own slack with the project's constraints, one fresh session of the hand-off timer for each mode and
# corner on the timing netlist and the corner's parasitics
HANDOFF_REFERENCE_ROWS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/reference_$(scene).txt)
$(HANDOFF_REFERENCE_ROWS): $(HANDOFF_WORK)/reference_%.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_SPEFS) \
    flow/handoff_reference.tcl $(wildcard constraints/*.sdc) $(MACRO_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	MODE=$(call scene_mode,$*) CORNER=$(call scene_corner,$*) CELL_LIB=$(HANDOFF_CELL_LIB_$(call scene_corner,$*)) \
	    NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_RC_$(call scene_corner,$*)).spef \
	    CONSTRAINTS_DIR=constraints OUTPUT=$@ $(HANDOFF_TIMER) flow/handoff_reference.tcl > $(HANDOFF_WORK)/reference_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/reference_$*.log; rm -f $@; exit 1; }
	test -s $@

$(HANDOFF_WORK)/reference.rpt: $(HANDOFF_REFERENCE_ROWS)
	{ printf '%-22s %9s %10s %9s %10s\n' scene setup_wns setup_tns hold_wns hold_tns; cat $^; } > $@.part
	mv $@.part $@
	cat $@

# one fresh timer session for each mode and corner, on the hand-off netlist, parasitics and constraints only
define timing_session
MODE=$(call scene_mode,$(2)) CORNER=$(call scene_corner,$(2)) CELL_LIB=$(HANDOFF_CELL_LIB_$(call scene_corner,$(2))) \
    NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_RC_$(call scene_corner,$(2))).spef \
    SDC=$(1) REPORTS=$(basename $(3)) $(HANDOFF_TIMER) flow/handoff_timing.tcl > $(3).part 2>&1 \
    || { tail -5 $(3).part; exit 1; }
mv $(3).part $(3)
grep '^handoff timing: ' $(3)
endef

$(HANDOFF_TIMING): $(HANDOFF_WORK)/timing_%.log: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc $(HANDOFF_DIR)/$(DESIGN_TOP).v \
    $(HANDOFF_SPEFS) flow/handoff_timing.tcl $(MACRO_LIBS)
	@$(call timing_session,$<,$*,$@)

# worst setup within 2% of the shortest clock period of the mode, worst hold within 5 ps
$(HANDOFF_WORK)/timing_check.log: $(HANDOFF_WORK)/reference.rpt $(HANDOFF_TIMING) flow/handoff_compare.tcl
	tclsh flow/handoff_compare.tcl $(HANDOFF_WORK)/reference.rpt $(HANDOFF_TIMING) > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	mv $@.part $@
	cat $@

# bad inputs, each of which the checks must refuse: the slow functional view with the sym_ready pin renamed, the
# slow functional constraints with one full clk_smp period added to the sample input delay, and constraints that
# source a helper and use variables, patterns and expressions
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-check-bad: $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_WORK)/reference.rpt \
    $(HANDOFF_DIR)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc tests/handoff/not_plain.sdc flow/handoff_plain.tcl
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	@if tclsh flow/handoff_plain.tcl tests/handoff/not_plain.sdc; then \
	    echo "handoff-check-bad: the plain check passed tests/handoff/not_plain.sdc"; exit 1; \
	else echo "handoff-check-bad: the plain check failed as expected"; fi
	@cp $(HANDOFF_LIBS) $(HANDOFF_BAD)/
	@sed -i -e 's/pin("sym_ready")/pin("sym_ready_renamed")/' $(HANDOFF_BAD)/$(DESIGN_TOP)_func_ss_100C_1v60.lib
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN_TOP)_func_ss_100C_1v60.lib $(HANDOFF_BAD)/$(DESIGN_TOP)_func_ss_100C_1v60.lib
	@if ( $(call liberty_check,$(HANDOFF_BAD),$(HANDOFF_BAD)/liberty_check) ); then \
	    echo "handoff-check-bad: the liberty check passed a view without sym_ready"; exit 1; \
	else echo "handoff-check-bad: the liberty check failed as expected"; fi
	@awk '/^set_input_delay / && / -max / && /smp_data\[0\]/ { $$2 = sprintf("%.4f", $$2 + $(BENCH_PERIOD_NS)) } { print }' \
	    $(HANDOFF_DIR)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc > $(HANDOFF_BAD)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc $(HANDOFF_BAD)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc
	@diff $(HANDOFF_DIR)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc $(HANDOFF_BAD)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc | cut -c1-120 || true
	@$(call timing_session,$(HANDOFF_BAD)/$(DESIGN_TOP)_func_ss_100C_1v60.sdc,func_ss_100C_1v60,$(HANDOFF_BAD)/timing_func_ss_100C_1v60.log)
	@if tclsh flow/handoff_compare.tcl $(HANDOFF_WORK)/reference.rpt $(HANDOFF_BAD)/timing_func_ss_100C_1v60.log \
	        > $(HANDOFF_BAD)/timing_check.log; then \
	    cat $(HANDOFF_BAD)/timing_check.log; \
	    echo "handoff-check-bad: the timing check passed a changed sample input delay"; exit 1; \
	elif grep -q '^handoff check: FAIL, func_ss_100C_1v60 setup' $(HANDOFF_BAD)/timing_check.log; then \
	    cat $(HANDOFF_BAD)/timing_check.log; echo "handoff-check-bad: the timing check failed as expected"; \
	else cat $(HANDOFF_BAD)/timing_check.log; echo "handoff-check-bad: the timing check failed for another reason"; exit 1; fi

# insertion delay, skew, hold buffers and slack of the final design
$(HANDOFF_DIR)/report.txt: $(FINAL_DIR)/clocks.rpt $(FINAL_DIR)/slack.rpt flow/handoff_report.tcl
	@mkdir -p $(dir $@)
	CLOCKS=$(FINAL_DIR)/clocks.rpt SLACK=$(FINAL_DIR)/slack.rpt SOURCE=$(FINAL_DIR) \
	    COMMIT=$$(git describe --always --dirty) OUTPUT=$@ tclsh flow/handoff_report.tcl
	test -s $@ || { rm -f $@; exit 1; }
	cat $@

# the top-level bench on the timing netlist in the four-state simulator, from unknown register values, with the
# kit's functional cell models and the bench's SRAM models; the bench holds the scan ports at their functional values
GATE_SIM_DIR := $(HANDOFF_WORK)/gate_sim
GATE_SIM_FLAGS := --timescale 1ns/1ps --top $(BENCH_TOP) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
    $(CELL_FLAGS)

.PHONY: gate-sim
gate-sim: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(BENCH_FILES) $(CASE_FILES)
	@mkdir -p $(GATE_SIM_DIR)
	@start=$$(date +%s); seed=1; failed=0; for test in $(BENCH_TESTS); do \
	    begin=$$(date +%s); \
	    poppy sim $(GATE_SIM_FLAGS) $(HANDOFF_DIR)/$(DESIGN_TOP).v $(BENCH_FILES) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) \
	        > $(GATE_SIM_DIR)/$$test.log 2>&1; \
	    status=$$?; \
	    result=$$(grep '^BENCH' $(GATE_SIM_DIR)/$$test.log | tail -n 1); \
	    figure=$$(grep '^FIGURE' $(GATE_SIM_DIR)/$$test.log | tr '\n' ' '); \
	    if [ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(GATE_SIM_DIR)/$$test.log; then \
	        printf '%-13s seed %2d pass %4d s %s\n' $$test $$seed $$(( $$(date +%s) - begin )) "$$figure"; \
	    else \
	        printf '%-13s seed %2d FAIL %4d s exit %s: %s\n' $$test $$seed $$(( $$(date +%s) - begin )) $$status \
	            "$$(grep -m1 '^BENCH FAIL' $(GATE_SIM_DIR)/$$test.log || echo "$${result:-no verdict}")"; \
	        failed=1; \
	    fi; \
	    seed=$$((seed + 1)); \
	done; \
	echo "gate-sim: $(words $(BENCH_TESTS)) runs in $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# the bad input: a copy of the netlist with sym_data[0] cut from its output buffer and held low; the workload run
# must fail on it through the bench's own check
.PHONY: gate-sim-bad
gate-sim-bad: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(BENCH_FILES) $(CASE_FILES)
	@mkdir -p $(GATE_SIM_DIR)/bad
	awk '/^ input ahb_hready;$$/ { print " wire sym_data_cut;" } /^endmodule/ { print " assign sym_data[0] = 1'"'"'b0;" } \
	    { sub(/\.X\(sym_data\[0\]\)\);$$/, ".X(sym_data_cut));"); print }' $< > $(GATE_SIM_DIR)/bad/$(DESIGN_TOP).v
	@test $$(diff $< $(GATE_SIM_DIR)/bad/$(DESIGN_TOP).v | grep -c '^>') -eq 3
	@poppy sim $(GATE_SIM_FLAGS) $(GATE_SIM_DIR)/bad/$(DESIGN_TOP).v $(BENCH_FILES) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	    > $(GATE_SIM_DIR)/bad/workload.log 2>&1; \
	if grep -q '^BENCH FAIL' $(GATE_SIM_DIR)/bad/workload.log; then \
	    grep -m1 '^BENCH FAIL' $(GATE_SIM_DIR)/bad/workload.log; echo "gate-sim-bad: the workload run failed as expected"; \
	else tail -3 $(GATE_SIM_DIR)/bad/workload.log; echo "gate-sim-bad: the workload run did not fail on the bench's check"; exit 1; fi
