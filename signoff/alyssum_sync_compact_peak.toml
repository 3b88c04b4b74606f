# The compact derivative respun with release 1.6's PEAK register in its RTL and the mends of compact_peak/*.patch
# (release 1.9): release 1.3's RTL with the PEAK patch and the mends, synthesized anew and laid out in new base layers
# in release 1.5's slot
include = ["signoff/alyssum_sync_compact.limits.toml", "signoff/alyssum_sync.design.toml"]
design = "compact_peak/design.json"
# The wrap run saturates MISSES with 65,539 late descriptors and lasts about 2.6 million clk_smp cycles, 40 for each
# of them. In sign-off's own gate simulation of the respin's routed netlist it took 2,023 to 2,059 s from the four
# starts (runs/compact_peak.rst), against a time-out of 20 minutes. Patience 3 gives 60 minutes, which covers the
# slowest start by half again (51.5 minutes); it multiplies every other check's time-out too.
patience = 3

[vars]
synth = "build/compact_peak/synth"
final = "build/compact_peak/flow/final"

[files]
synth = "$synth/alyssum_sync.v"
def = "$final/alyssum_sync.def"
gds = "$final/alyssum_sync.gds"

# The respin takes the derivative's slot in the hub chip: every mask is new, but the top's routes and straps were
# planned for release 1.5's ports, pin shapes, pin order and outline, which the floorplan copies from its routed DEF.
[frozen]
start = "build/compact/flow/final/alyssum_sync.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the respin takes release 1.5's slot, so the top keeps release 1.5's ports, pin shapes, pin order and outline"

# Mutants are drawn where the RTL changed since release 1.2: the burst scheduler with its tap unit, the peak unit,
# the tracker with its loops, the register side, the register block's wrapper and the top. The other units, unchanged
# since release 1.2 and drawn by that release's configuration, are simulated as written, with the modules inside them.
[[mutants.keep]]
module = "clock_mux"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "sram_512x32"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "sram_256x32"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "smp_input"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "corr_mf"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "sym_format"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "sym_fifo"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "ahb_bus_side"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "sync_bit"
reason = "unchanged since release 1.2, whose configuration draws its mutants"
