# The 84 MHz grade: release 1.3's RTL and bench with clk_smp at 11.904 ns, laid out anew inside release 1.3's outline
include = ["signoff/alyssum_sync_84.limits.toml", "signoff/alyssum_sync.common.toml"]
design = "grade84/design.json"

# the constraints take clk_smp's period from CLK_SMP_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_SMP_PERIOD = "11.904" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
synth = "build/grade84/synth"
final = "build/grade84/flow/final"

[files]
synth = "$synth/alyssum_sync.v"
def = "$final/alyssum_sync.def"
gds = "$final/alyssum_sync.gds"

# The top swaps the grade into release 1.3's slot: the same die and core, signal pins with their shapes, edges and
# order, and ports as release 1.3's routed layout. Its supply pins on met5 are compared with release 1.3's in the
# abstract views by the hand-off check.
[frozen]
start = "build/eco/flow/final/alyssum_sync.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new layout of release 1.3's RTL that the top places in release 1.3's slot"
