# The PEAK register of release 1.6: a change on release 1.3's RTL, made on the compact derivative's routed database
# of release 1.5 by metal and via connections of its spare cells alone
PEAK_DIR := build/compact_eco
PEAK_SOURCE_DIR := $(PEAK_DIR)/src
PEAK_SYNTH_DIR := $(PEAK_DIR)/synth
PEAK_RTL_FILES := $(addprefix $(PEAK_SOURCE_DIR)/,$(RTL_FILES))

# release 1.3's patches, then the change's own; the cases that the change's model writes anew in the copy, and the
# change's own cases (peak/cases), copied in beside them
PEAK_PATCHES := eco/rtl.patch eco/bench.patch peak/rtl.patch $(wildcard peak/model.patch peak/bench.patch)
PEAK_CASES ?= workload sps5p3 sps8 sps16 backpressure reset_smp reset_fec reset_ahb search tables tloop wrap
PEAK_CASE_DIRS := $(wildcard peak/cases/*)

# The assignment's estimate of wire and drive. 0.14 fF per um is the kit's wire value for met2; at 1.05 times each
# driver's load limit every bit leaves the peak unit. The routed trials of runs/compact_eco.rst measured about twice
# that capacitance per um of estimated length, at which no assignment exists (--wire-ff-per-um 0.3 --margin 1.0).
PEAK_ESTIMATE := --wire-ff-per-um 0.14 --margin 1.05
