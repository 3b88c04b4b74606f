# the 84 MHz grade: release 1.3's RTL and bench at clk_smp 11.904 ns, laid out anew in release 1.3's outline
GRADE_PERIOD := 11.904
GRADE_PATCHES := eco/rtl.patch eco/bench.patch $(wildcard grade84/bench.patch)
GRADE_CASES := $(ECO_CASES)

# layout settings of the grade that differ from flow/settings.mk, passed to each of its stages
# release 1.3's core and signal pins, which the ECO took unchanged from release 1.2's floorplan
GRADE_PIN_SOURCE := build/flow/floorplan/floorplan.def
GRADE_SETTINGS := CORE_SIZE="2204.78 1389.92" PIN_SOURCE_DEF=$(GRADE_PIN_SOURCE)
