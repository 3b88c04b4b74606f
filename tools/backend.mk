include flow/backend.mk

BACKEND_ROUTER := laypnr -exit -no_splash -threads $(BACKEND_THREADS)
BACKEND_STAGES := cts cts_repair global_route antenna detail_route eco fill
BACKEND_COMMON := flow/scenes.tcl flow/liberty.tcl flow/settings.mk $(wildcard constraints/*.sdc)
FINAL_DIR := $(FLOW_DIR)/final
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: cts route final gds clocks final_timing
cts: $(FLOW_DIR)/cts_repair/cts_repair.odb
route: $(FLOW_DIR)/detail_route/detail_route.odb
final: $(FINAL_DIR)/$(DESIGN_TOP).def
gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
clocks: $(FINAL_DIR)/clocks.rpt
final_timing: $(FINAL_DIR)/slack.rpt

# clock tree, repair after it, global route, antenna repair, detailed route, last repairs on the routed design, fill
$(FLOW_DIR)/cts/cts.inputs: $(FLOW_DIR)/detail_place/detail_place.odb flow/cts.tcl flow/clock_nets.tcl $(BACKEND_COMMON)
$(FLOW_DIR)/cts_repair/cts_repair.inputs: $(FLOW_DIR)/cts/cts.odb flow/cts_repair.tcl $(SCAN_CLOCK_SCRIPT) flow/hold.tcl \
    flow/scan_enable.tcl flow/slack.tcl flow/clock_nets.tcl $(BACKEND_COMMON)
$(FLOW_DIR)/global_route/global_route.inputs: $(FLOW_DIR)/cts_repair/cts_repair.odb flow/global_route.tcl flow/antenna_model.tcl \
    flow/hold.tcl flow/scan_enable.tcl flow/slack.tcl $(BACKEND_COMMON)
$(FLOW_DIR)/antenna/antenna.inputs: $(FLOW_DIR)/global_route/global_route.odb flow/antenna.tcl flow/antenna_model.tcl $(BACKEND_COMMON)
$(FLOW_DIR)/detail_route/detail_route.inputs: $(FLOW_DIR)/antenna/antenna.odb flow/detail_route.tcl $(BACKEND_COMMON)
$(FLOW_DIR)/eco/eco.inputs: $(FLOW_DIR)/detail_route/detail_route.odb flow/eco.tcl flow/hold.tcl flow/scan_enable.tcl \
    flow/slack.tcl flow/clock_nets.tcl flow/clock_balance.tcl $(BACKEND_COMMON)
$(FLOW_DIR)/fill/fill.inputs: $(FLOW_DIR)/eco/eco.odb flow/fill.tcl $(BACKEND_COMMON)

# each stage restarts when one of its own settings changes
$(FLOW_DIR)/cts/cts.inputs: private STAMP_WORDS = $(CTS_MUX_CELL) $(CTS_TRUNK_CELL) $(CTS_TRUNK_STEP) $(CTS_ROOT_BUFFER) \
    $(CTS_BUFFERS) $(CTS_GATE_FANOUT) $(CTS_MAX_SKEW)
$(FLOW_DIR)/cts_repair/cts_repair.inputs: private STAMP_WORDS = $(CTS_TRUNK_CELL) $(CTS_TRUNK_STEP) $(SCAN_CLOCK_BALANCE) \
    $(SCAN_CLOCK_DELAY_CELL) $(SETUP_MARGIN) $(HOLD_MARGIN)
$(FLOW_DIR)/global_route/global_route.inputs: private STAMP_WORDS = $(ROUTE_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) \
    $(MACRO_ANTENNA_GATE_AREA) $(ANTENNA_DIODE) $(ANTENNA_MARGIN)
$(FLOW_DIR)/antenna/antenna.inputs: private STAMP_WORDS = $(MACRO_ANTENNA_GATE_AREA)
$(FLOW_DIR)/detail_route/detail_route.inputs: private STAMP_WORDS = $(ROUTE_ITERATIONS)
$(FLOW_DIR)/eco/eco.inputs: private STAMP_WORDS = $(CLOCK_EARLY_LIMIT) $(CLOCK_BALANCE_CELL) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_ROUNDS) $(PORT_BUFFER_CELL) $(ROUTE_ITERATIONS) $(EXTRACTION_RULES_DIR)
$(FLOW_DIR)/fill/fill.inputs: private STAMP_WORDS = $(FILL_CELLS)
$(FINAL_DIR)/final.inputs: private STAMP_WORDS = $(EXTRACTION_RULES_DIR)

$(foreach stage,$(BACKEND_STAGES),$(FLOW_DIR)/$(stage)/$(stage).odb): $(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.inputs
	@start=$$(date +%s); \
	$(BACKEND_ROUTER) -log $(basename $@).log flow/$(notdir $*).tcl > /dev/null || { tail -20 $(basename $@).log; exit 1; }; \
	echo "$(notdir $*): $$(( $$(date +%s) - start )) s" | tee $(basename $@).time
	grep -E '^[a-z ]+: ' $(basename $@).log || true

# routed database, DEF before extraction, netlist and parasitics of each corner
$(FINAL_DIR)/final.inputs: $(FLOW_DIR)/fill/fill.odb flow/final.tcl $(BACKEND_COMMON)
$(FINAL_DIR)/$(DESIGN_TOP).def: $(FINAL_DIR)/final.inputs
	$(BACKEND_ROUTER) -log $(FINAL_DIR)/final.log flow/final.tcl > /dev/null || { tail -20 $(FINAL_DIR)/final.log; exit 1; }

# setup and hold per mode and corner on the extracted parasitics, one session for each with only its corner loaded
FINAL_SCENES := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))
FINAL_SLACK_ROWS := $(foreach scene,$(FINAL_SCENES),$(FINAL_DIR)/slack_$(scene).txt)
$(FINAL_SLACK_ROWS): $(FINAL_DIR)/slack_%.txt: $(FINAL_DIR)/$(DESIGN_TOP).def flow/final_timing.tcl $(wildcard constraints/*.sdc)
	@rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) OUTPUT=$@ \
	    $(BACKEND_ROUTER) -log $(FINAL_DIR)/final_timing_$*.log flow/final_timing.tcl > /dev/null \
	    || { tail -20 $(FINAL_DIR)/final_timing_$*.log; rm -f $@; exit 1; }
	test -s $@

$(FINAL_DIR)/slack.rpt: $(FINAL_SLACK_ROWS)
	{ printf '%-22s %9s %10s %9s %10s\n' scene setup_wns setup_tns hold_wns hold_tns; cat $^; } > $@.part
	mv $@.part $@
	cat $@

# insertion delay, skew and hold-buffer area at each corner in the functional mode, and the skew of scan_clk over
# the sinks of all three trees in shift mode; exits 1 where a target is missed
CLOCK_SCENES := $(foreach mode,func shift,$(addprefix $(mode)_,$(CORNERS)))
$(FINAL_DIR)/clocks.rpt: $(FINAL_DIR)/$(DESIGN_TOP).def flow/clock_report.tcl flow/clock_nets.tcl flow/backend.mk \
    constraints/func.sdc constraints/shift.sdc
	status=0; for scene in $(CLOCK_SCENES); do \
	    MODE=$${scene%%_*} CORNER=$${scene#*_} DATABASE=$(FINAL_DIR)/$(DESIGN_TOP).odb SPEF_DIR=$(FINAL_DIR) \
	    REPORT=$(FINAL_DIR)/clocks_$$scene.rpt \
	    $(BACKEND_ROUTER) -log $(FINAL_DIR)/clocks_$$scene.log flow/clock_report.tcl > /dev/null || status=1; \
	    test -s $(FINAL_DIR)/clocks_$$scene.rpt || { tail -5 $(FINAL_DIR)/clocks_$$scene.log; exit 1; }; \
	done; cat $(foreach scene,$(CLOCK_SCENES),$(FINAL_DIR)/clocks_$(scene).rpt) > $@; cat $@; exit $$status

# the bad input: a copy of the routed database in which one flip-flop of the clk_fec tree takes its clock through
# six delay cells, about 1.8 ns later at ff and 4.6 ns at ss; the scan_clk skew must fail at every corner
CLOCKS_BAD_DIR := $(FLOW_DIR)/clocks_bad
.PHONY: clocks-bad
clocks-bad: $(FINAL_DIR)/$(DESIGN_TOP).def tests/clocks/late_sink.tcl flow/clock_report.tcl
	@rm -rf $(CLOCKS_BAD_DIR)
	@mkdir -p $(CLOCKS_BAD_DIR)
	@SOURCE_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb BAD_DB=$(CLOCKS_BAD_DIR)/late_sink.odb \
	    $(BACKEND_ROUTER) -log $(CLOCKS_BAD_DIR)/late_sink.log tests/clocks/late_sink.tcl > /dev/null \
	    || { tail -5 $(CLOCKS_BAD_DIR)/late_sink.log; exit 1; }
	@grep '^late sink: ' $(CLOCKS_BAD_DIR)/late_sink.log
	@for corner in $(CORNERS); do \
	    if MODE=shift CORNER=$$corner DATABASE=$(CLOCKS_BAD_DIR)/late_sink.odb SPEF_DIR=$(FINAL_DIR) \
	        REPORT=$(CLOCKS_BAD_DIR)/clocks_shift_$$corner.rpt \
	        $(BACKEND_ROUTER) -log $(CLOCKS_BAD_DIR)/clocks_shift_$$corner.log flow/clock_report.tcl > /dev/null; then \
	        echo "clocks-bad: the report passed the late sink at $$corner"; exit 1; \
	    fi; \
	    grep -E '^\S+ +scan_clk .* FAIL' $(CLOCKS_BAD_DIR)/clocks_shift_$$corner.rpt \
	        || { echo "clocks-bad: no failed scan_clk row at $$corner"; tail -5 $(CLOCKS_BAD_DIR)/clocks_shift_$$corner.log; exit 1; }; \
	done
	@echo "clocks-bad: failed at every corner on the late sink, as it must"

# layout stream: the routed DEF with the kit's cell layouts and the SRAM layouts
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(MACRO_DIR)/gds/$(macro).gds)
$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd def_file=$< -rd out=$@

# SRAM LEF copies with a gate area on each input, for the antenna checks of sign-off
$(FLOW_DIR)/lib/%.lef: $(MACRO_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA $(MACRO_ANTENNA_GATE_AREA) ;" }' $< > $@
$(FINAL_DIR)/$(DESIGN_TOP).def: $(foreach macro,$(MACROS),$(FLOW_DIR)/lib/$(macro).lef)

# picture of the routed design
runs/routed.png: $(FINAL_DIR)/$(DESIGN_TOP).def flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd def_file=$< -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd out=$@ \
	    -rd width=1000 -rd height=640

# worst paths and logic-free shift-register hops of the final design, one session for each mode and corner
PATHS_DIR := $(FLOW_DIR)/paths
PATHS_SDC_DIR := constraints
PATHS_SCENES := $(foreach mode,func shift,$(addprefix $(mode)_,$(CORNERS)))

.PHONY: worst-paths
worst-paths: $(PATHS_DIR)/worst_paths.rpt

$(PATHS_DIR)/%_hops.txt: $(FINAL_DIR)/$(DESIGN_TOP).def flow/worst_paths.tcl flow/clock_nets.tcl \
    $(wildcard $(PATHS_SDC_DIR)/*.sdc)
	@mkdir -p $(PATHS_DIR)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(subst $(firstword $(subst _, ,$*))_,,$*) FINAL_DIR=$(FINAL_DIR) \
	    PATHS_DIR=$(PATHS_DIR) CONSTRAINTS_DIR=$(PATHS_SDC_DIR) \
	    $(ROUTER) -log $(PATHS_DIR)/$*.log flow/worst_paths.tcl > /dev/null || { rm -f $@; tail -20 $(PATHS_DIR)/$*.log; exit 1; }

$(PATHS_DIR)/worst_paths.rpt: $(foreach scene,$(PATHS_SCENES),$(PATHS_DIR)/$(scene)_hops.txt) flow/worst_paths.py \
    $(FINAL_DIR)/slack.rpt $(FINAL_DIR)/clocks.rpt
	python3 flow/worst_paths.py --paths $(PATHS_DIR) --slack $(FINAL_DIR)/slack.rpt --clocks $(FINAL_DIR)/clocks.rpt \
	    --local-skew $(LOCAL_SKEW_LIMIT) || { rm -f $@; exit 1; }
