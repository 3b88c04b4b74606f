HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ROUTER := laypnr -exit -no_splash -threads $(THREADS)
HANDOFF_TIMER := sta -no_init -no_splash -exit
HANDOFF_LIBS := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach rc,max nom min,$(HANDOFF_DIR)/$(DESIGN_TOP)_$(rc).spef)
HANDOFF_SDCS := $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP).v \
    $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/liberty_check.log $(HANDOFF_DIR)/report.txt
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/report.txt
handoff-check: $(HANDOFF_WORK)/liberty_check.log

# the final design's netlist and parasitics come with its DEF
$(FINAL_DIR)/$(DESIGN_TOP).v $(foreach rc,max nom min,$(FINAL_DIR)/$(rc).spef): $(FINAL_DIR)/$(DESIGN_TOP).def
	test -s $@

# copies of the layout stream, the netlist and the parasitics of each RC corner
define copy_view
@mkdir -p $(dir $@)
test -s $<
cp $< $@ || { rm -f $@; exit 1; }
endef

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(copy_view)
$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(FINAL_DIR)/$(DESIGN_TOP).v
	$(copy_view)
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_DIR)/%.spef
	$(copy_view)

# constraints of each mode as one file
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	SDC=$< OUTPUT=$@ tclsh flow/handoff_sdc.tcl
	test -s $@ || { rm -f $@; exit 1; }

# the functional constraints without the driving cells, for the timing views
$(HANDOFF_WORK)/views_func.sdc: constraints/func.sdc $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl
	@mkdir -p $(dir $@)
	SDC=$< WITHOUT_DRIVING_CELL=1 OUTPUT=$@ tclsh flow/handoff_sdc.tcl
	test -s $@ || { rm -f $@; exit 1; }
	! grep -q set_driving_cell $@ || { rm -f $@; exit 1; }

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

# timing views, one session a corner, each on the parasitics of its RC corner
$(HANDOFF_DIR)/$(DESIGN_TOP)_ss_100C_1v60.lib: $(FINAL_DIR)/max.spef
$(HANDOFF_DIR)/$(DESIGN_TOP)_tt_025C_1v80.lib: $(FINAL_DIR)/nom.spef
$(HANDOFF_DIR)/$(DESIGN_TOP)_ff_n40C_1v95.lib: $(FINAL_DIR)/min.spef
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).def $(HANDOFF_WORK)/views_func.sdc \
    flow/handoff_liberty.tcl $(MACRO_LIBS)
	@rm -f $@
	@start=$$(date +%s); \
	FINAL_DIR=$(FINAL_DIR) CORNER=$* VIEW_SDC=$(HANDOFF_WORK)/views_func.sdc OUTPUT=$@ \
	    $(HANDOFF_ROUTER) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff_liberty.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }; \
	echo "liberty $*: $$(( $$(date +%s) - start )) s"
	grep '^liberty: ' $(HANDOFF_WORK)/liberty_$*.log
	test -s $@ || { rm -f $@; exit 1; }

# each view read back by the timer, with every port of the netlist
define liberty_check
status=0; for corner in $(CORNERS); do \
    CORNER=$$corner VIEW=$(1)/$(DESIGN_TOP)_$$corner.lib NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v CELL_LIB=$(SLOW_LIB) \
    $(HANDOFF_TIMER) flow/handoff_check.tcl > $(2)_$$corner.log 2>&1 || status=1; \
    grep '^liberty check: ' $(2)_$$corner.log || { echo "liberty check: $$corner FAIL, no verdict"; status=1; }; \
done; exit $$status
endef

$(HANDOFF_WORK)/liberty_check.log: $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN_TOP).v flow/handoff_check.tcl
	@$(call liberty_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/liberty_check)
	cat $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/liberty_check_$(corner).log) > $@

# the bad input: the slow view with the sym_ready pin renamed; passing here is a failure
handoff-check-bad: $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(DESIGN_TOP).v
	@rm -rf $(HANDOFF_WORK)/bad
	@mkdir -p $(HANDOFF_WORK)/bad
	@cp $(HANDOFF_LIBS) $(HANDOFF_WORK)/bad/
	@sed -i -e 's/pin("sym_ready")/pin("sym_ready_renamed")/' $(HANDOFF_WORK)/bad/$(DESIGN_TOP)_ss_100C_1v60.lib
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN_TOP)_ss_100C_1v60.lib $(HANDOFF_WORK)/bad/$(DESIGN_TOP)_ss_100C_1v60.lib
	@if ( $(call liberty_check,$(HANDOFF_WORK)/bad,$(HANDOFF_WORK)/bad/check) ); then \
	    echo "handoff-check-bad: the check passed a view without sym_ready"; exit 1; \
	else echo "handoff-check-bad: failed as expected"; fi

# insertion delay, skew, hold buffers and slack of the final design
$(HANDOFF_DIR)/report.txt: $(FINAL_DIR)/clocks.rpt $(FINAL_DIR)/slack.rpt flow/handoff_report.tcl
	@mkdir -p $(dir $@)
	CLOCKS=$(FINAL_DIR)/clocks.rpt SLACK=$(FINAL_DIR)/slack.rpt SOURCE=$(FINAL_DIR) \
	    COMMIT=$$(git describe --always --dirty) OUTPUT=$@ tclsh flow/handoff_report.tcl
	test -s $@ || { rm -f $@; exit 1; }
	cat $@
