SCAN_DIR := $(CHECK_DIR)/scan
SCAN_CONSTRAINTS := constraints/shift.sdc constraints/scan_clk.sdc
STITCH_LOG := $(FLOW_DIR)/stitch/stitch.log
STITCH_LENGTHS = $(shell sed -n 's/^stitch: chain [0-9]*, \([0-9]*\) flops.*/\1/p' $(STITCH_LOG))
PLACED_DATABASE := $(FLOW_DIR)/detail_place/detail_place.odb
PLACED_NETLIST := $(FLOW_DIR)/detail_place/$(DESIGN_TOP).v
PLACED_SCAN := $(SCAN_DIR)/placed/$(DESIGN_TOP)_scan.json
ROUTED_DATABASE := $(FINAL_DIR)/$(DESIGN_TOP).odb
ROUTED_NETLIST := $(FINAL_DIR)/$(DESIGN_TOP).v
ROUTED_SCAN := $(HANDOFF_DIR)/$(DESIGN_TOP)_scan.json

# the routed clock trees reach the flops through different numbers of zero-delay cells, so the flops get a unit
# delay to keep each shift on its own edge
SCAN_MODEL_FLAGS := +define+FUNCTIONAL +define+UNIT_DELAY=\#1 -v $(KIT_MODELS)/primitives.v \
    -v $(KIT_MODELS)/sky130_fd_sc_hd.v

.PHONY: scan-chains scan-shift scan-shift-bad scan-shift-routed scan-shift-routed-bad
scan-chains: $(PLACED_SCAN) $(ROUTED_SCAN)

$(STITCH_LOG): $(FLOW_DIR)/stitch/stitch.odb
	test -s $@

# chain description, traced in a database: $(1) database, $(2) description, $(3) log, $(4) stitch lengths
define scan_chains
mkdir -p $(dir $(2)) $(dir $(3)); rm -f $(2) $(basename $(2)).txt; \
    SCAN_DATABASE=$(1) SCAN_DESCRIPTION=$(2) SCAN_SUMMARY=$(basename $(2)).txt STITCH_LENGTHS="$(4)" \
    SCAN_CONSTRAINTS="$(SCAN_CONSTRAINTS)" $(ROUTER) -log $(3) flow/scan_chains.tcl > /dev/null; \
    $(call verdict,scan chains,$(3))
endef

$(PLACED_SCAN): $(PLACED_DATABASE) $(STITCH_LOG) flow/scan_chains.tcl $(SCAN_CONSTRAINTS)
	@$(call scan_chains,$(PLACED_DATABASE),$@,$(SCAN_DIR)/placed/chains.log,$(STITCH_LENGTHS))

# the routed database comes with the final DEF
$(ROUTED_SCAN): $(FINAL_DIR)/$(DESIGN_TOP).def $(STITCH_LOG) flow/scan_chains.tcl $(SCAN_CONSTRAINTS)
	@$(call scan_chains,$(ROUTED_DATABASE),$@,$(HANDOFF_WORK)/scan_chains.log,$(STITCH_LENGTHS))

# shift simulation of a netlist along the chains of a description: $(1) log, $(2) netlist, $(3) description
define scan_shift
mkdir -p $(dir $(1)); \
    python3 tests/scan/chain_include.py $(3) $(dir $(1))scan_chains.svh > $(1) 2>&1 && \
    $(SIMULATOR) -nospecify $(SCAN_MODEL_FLAGS) $(MACRO_MODELS) $(2) +incdir+$(dir $(1)) tests/scan/scan_shift_tb.sv \
    --top scan_shift_tb >> $(1) 2>&1; \
    $(call verdict,scan-shift,$(1))
endef

# placed netlist, for CI, which builds no further
scan-shift: $(PLACED_SCAN)
	@$(call scan_shift,$(SCAN_DIR)/placed/sim.log,$(PLACED_NETLIST),$(PLACED_SCAN))

# routed netlist with the tap, fill and antenna cells, along the description that is handed off
scan-shift-routed: $(ROUTED_SCAN) $(ROUTED_NETLIST)
	@$(call scan_shift,$(SCAN_DIR)/routed/sim.log,$(ROUTED_NETLIST),$(ROUTED_SCAN))

# bad inputs, each of which must fail: the description traced in a database with chain 5 cut, and against a
# stitch with chain 3 one flop longer; the shift along a good description in a netlist with chain 5 cut; and
# along descriptions with chain 3 one flop longer and with two cells of chain 2 swapped
define scan_bad
@rm -rf $(1)
@mkdir -p $(1)
@CHECK_SOURCE_DB=$(2) CHECK_DB=$(1)/cut.odb CUT_CHAIN=5 $(ROUTER) -log $(1)/cut_database.log \
    tests/scan/cut_database.tcl > /dev/null
@grep '^cut database: ' $(1)/cut_database.log
@! ( $(call scan_chains,$(1)/cut.odb,$(1)/cut/$(DESIGN_TOP)_scan.json,$(1)/cut/chains.log,$(STITCH_LENGTHS)) )
@$(call expect_failure,scan chains,$(1)/cut/chains.log)
@! ( $(call scan_chains,$(2),$(1)/stitch/$(DESIGN_TOP)_scan.json,$(1)/stitch/chains.log,$(shell \
    echo $(STITCH_LENGTHS) | awk '{ $$4 += 1; print }')) )
@$(call expect_failure,scan chains,$(1)/stitch/chains.log)
@python3 tests/scan/cut_chain.py $(3) $(1)/$(DESIGN_TOP).v 5
@! ( $(call scan_shift,$(1)/netlist/sim.log,$(1)/$(DESIGN_TOP).v,$(4)) )
@$(call expect_failure,scan-shift,$(1)/netlist/sim.log)
@python3 tests/scan/alter_description.py $(4) $(1)/length.json 3 --length 1
@! ( $(call scan_shift,$(1)/length/sim.log,$(3),$(1)/length.json) )
@$(call expect_failure,scan-shift,$(1)/length/sim.log)
@python3 tests/scan/alter_description.py $(4) $(1)/order.json 2 --swap
@! ( $(call scan_shift,$(1)/order/sim.log,$(3),$(1)/order.json) )
@$(call expect_failure,scan-shift,$(1)/order/sim.log)
endef

scan-shift-bad: $(PLACED_SCAN)
	$(call scan_bad,$(SCAN_DIR)/placed_bad,$(PLACED_DATABASE),$(PLACED_NETLIST),$(PLACED_SCAN))

scan-shift-routed-bad: $(ROUTED_SCAN) $(ROUTED_NETLIST)
	$(call scan_bad,$(SCAN_DIR)/routed_bad,$(ROUTED_DATABASE),$(ROUTED_NETLIST),$(ROUTED_SCAN))
