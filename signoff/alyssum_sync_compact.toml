# The compact derivative of release 1.5: release 1.3's RTL and bench, with every clock, mode, port budget and target
# of the base grade, laid out anew in a die of at most 3,000,000 um2 with spare cells
include = ["signoff/alyssum_sync_compact.limits.toml", "signoff/alyssum_sync.design.toml"]
design = "eco/design.json"

[vars]
synth = "build/eco/synth"
final = "build/compact/flow/final"

[files]
synth = "$synth/alyssum_sync.v"
def = "$final/alyssum_sync.def"
gds = "$final/alyssum_sync.gds"

# The top's routes to the converter, the decoder, the MAC and the fabric keep their order: the derivative has
# release 1.3's ports, each on the same edge in the same order as in release 1.3's routed layout. Its outline, pin
# positions and supply straps are its own (doc/integration.rst, section Compact derivative).
[frozen]
start = "build/eco/flow/final/alyssum_sync.def"
keep = ["ports", "pin_order"]
reason = "the derivative is a new layout of release 1.3's RTL in a smaller outline, and the top keeps release 1.3's port order on each edge"

# The derivative's RTL is release 1.3's, so its mutants are drawn as release 1.3's configuration draws them: in the
# module that release 1.3 changed, in the register block's wrapper and in the top; the other units, unchanged since
# release 1.2 and drawn by that release's configuration, are simulated as written, with the modules inside them.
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
module = "burst_sched"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "corr_mf"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "corr_peak"
reason = "unchanged since release 1.2, whose configuration draws its mutants"

[[mutants.keep]]
module = "tracker"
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
