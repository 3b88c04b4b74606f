# The PEAK register of release 1.6 on the compact derivative of release 1.5: release 1.3's RTL with the change's
# patch, made on the derivative's routed database by the connections of its spare cells alone
include = ["signoff/alyssum_sync_compact.limits.toml", "signoff/alyssum_sync.design.toml"]
design = "peak/design.json"

[vars]
synth = "build/compact_eco/synth"
final = "build/compact_eco/flow/final"

[files]
synth = "$synth/alyssum_sync.v"
def = "$final/alyssum_sync.def"
gds = "$final/alyssum_sync.gds"

# A metal-only change: every cell of the derivative keeps its kind, place and orientation, with taps, fill and decap
# cells, and the supply grid on met5 and via4 stays as it is. Ports, pin shapes, pin order and outline are those of
# the derivative, whose top was planned for them.
[frozen]
start = "build/compact/flow/final/alyssum_sync.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "the change is made after the derivative's base masks, by metal and via connections of its spare cells, so that only the masks of met1 to met4 and their vias change"

# goals of the ECO, from the spare-cell assignment made before any routing (runs/compact_eco_assignment.csv, written
# by flow/peak_assign.py): no cell added, removed, resized or moved, and 228 new nets with 110 existing nets whose pins
# change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 338

# The change touches the peak unit, the register side, the register block's wrapper and the top. Their mutants are
# drawn; the other units, unchanged since release 1.2 and drawn by that release's configuration, are simulated as
# written, with the modules inside them.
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
