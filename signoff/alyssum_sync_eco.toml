include = ["signoff/alyssum_sync.limits.toml", "signoff/alyssum_sync.design.toml"]
name = "alyssum_sync-eco"
design = "eco/design.json"

[vars]
synth = "build/eco/synth"
final = "build/eco/flow/final"

[files]
synth = "$synth/alyssum_sync.v"
def = "$final/alyssum_sync.def"
gds = "$final/alyssum_sync.gds"

# The start is the routed database of release 1.2. The ECO places only new cells and removes the release's
# counter logic, which the list below names as the ECO stage writes it (build/eco/flow/eco/removed_cells.txt).
[frozen]
start = "build/flow/final/alyssum_sync.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_ahb_regs.u_register_side._0707_", "u_ahb_regs.u_register_side._0708_", "u_ahb_regs.u_register_side._0709_",
    "u_ahb_regs.u_register_side._0710_", "u_ahb_regs.u_register_side._0711_", "u_ahb_regs.u_register_side._0712_",
    "u_ahb_regs.u_register_side._0713_", "u_ahb_regs.u_register_side._0714_", "u_ahb_regs.u_register_side._0715_",
    "u_ahb_regs.u_register_side._0716_", "u_ahb_regs.u_register_side._0717_", "u_ahb_regs.u_register_side._0718_",
    "u_ahb_regs.u_register_side._0719_", "u_ahb_regs.u_register_side._0770_", "u_ahb_regs.u_register_side._0771_",
    "u_ahb_regs.u_register_side._0772_", "u_ahb_regs.u_register_side._0773_", "u_ahb_regs.u_register_side._0774_",
    "u_ahb_regs.u_register_side._0775_", "u_ahb_regs.u_register_side._0776_", "u_ahb_regs.u_register_side._0777_",
    "u_ahb_regs.u_register_side._0778_", "u_ahb_regs.u_register_side._0779_", "u_ahb_regs.u_register_side._0780_",
    "u_ahb_regs.u_register_side._0781_", "u_ahb_regs.u_register_side._0782_", "u_ahb_regs.u_register_side._0783_",
    "u_ahb_regs.u_register_side._0784_", "u_ahb_regs.u_register_side._0785_", "u_ahb_regs.u_register_side._1029_",
    "u_ahb_regs.u_register_side._1030_", "u_ahb_regs.u_register_side._1031_", "u_ahb_regs.u_register_side._1032_",
    "u_ahb_regs.u_register_side._1033_", "u_ahb_regs.u_register_side._1034_", "u_ahb_regs.u_register_side._1035_",
    "u_ahb_regs.u_register_side._1036_", "u_ahb_regs.u_register_side._1037_", "u_ahb_regs.u_register_side._1038_",
    "u_ahb_regs.u_register_side._1039_", "u_ahb_regs.u_register_side._1040_", "u_ahb_regs.u_register_side._1041_",
    "u_ahb_regs.u_register_side._1042_", "u_ahb_regs.u_register_side._1043_", "u_ahb_regs.u_register_side._1044_",
    "u_ahb_regs.u_register_side._1045_", "u_ahb_regs.u_register_side._1046_", "u_ahb_regs.u_register_side._1047_",
    "u_ahb_regs.u_register_side._1076_", "u_ahb_regs.u_register_side._1077_", "u_ahb_regs.u_register_side._1078_",
    "u_ahb_regs.u_register_side._1079_", "u_ahb_regs.u_register_side._1080_", "u_ahb_regs.u_register_side._1081_",
    "u_ahb_regs.u_register_side._1082_", "u_ahb_regs.u_register_side._1083_", "u_ahb_regs.u_register_side._1084_",
    "u_ahb_regs.u_register_side._1085_", "u_ahb_regs.u_register_side._1086_", "u_ahb_regs.u_register_side._1087_",
    "u_ahb_regs.u_register_side._1088_", "u_ahb_regs.u_register_side._1089_", "u_ahb_regs.u_register_side._1090_",
    "u_ahb_regs.u_register_side._1091_", "u_ahb_regs.u_register_side._1092_", "u_ahb_regs.u_register_side._1118_",
    "u_ahb_regs.u_register_side._1119_", "u_ahb_regs.u_register_side._1120_", "u_ahb_regs.u_register_side._1121_",
    "u_ahb_regs.u_register_side._1122_", "u_ahb_regs.u_register_side._1123_", "u_ahb_regs.u_register_side._1124_",
    "u_ahb_regs.u_register_side._1125_", "u_ahb_regs.u_register_side._1126_", "u_ahb_regs.u_register_side._1127_",
    "u_ahb_regs.u_register_side._1128_", "u_ahb_regs.u_register_side._1129_", "u_ahb_regs.u_register_side._1130_",
    "u_ahb_regs.u_register_side._1131_", "u_ahb_regs.u_register_side._1132_", "u_ahb_regs.u_register_side._1133_",
    "u_ahb_regs.u_register_side._1134_", "u_ahb_regs.u_register_side._1135_", "u_ahb_regs.u_register_side._1136_",
    "u_ahb_regs.u_register_side._1137_", "u_ahb_regs.u_register_side._1138_", "u_ahb_regs.u_register_side._1139_",
    "u_ahb_regs.u_register_side._1140_", "u_ahb_regs.u_register_side._1141_", "u_ahb_regs.u_register_side._1142_",
    "u_ahb_regs.u_register_side._1143_", "u_ahb_regs.u_register_side._1144_", "u_ahb_regs.u_register_side._1145_",
    "u_ahb_regs.u_register_side._1146_", "u_ahb_regs.u_register_side._1147_", "u_ahb_regs.u_register_side._1148_",
    "u_ahb_regs.u_register_side._1149_", "u_ahb_regs.u_register_side._1150_"
]
reason = "the ECO removes the 98 gates that fed HEADERS, MISSES and ABORTS in release 1.2; the counters' new logic and its buffers are added, and no start cell is moved or resized"

# targets of the ECO, from the patch's synthesized size: the new fan-in cone has 174 cells and the one it replaces
# 98 (runs/eco_counters.rst)
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 98

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450

# The ECO changes one module. Its mutants are drawn there, in the register block's wrapper and in the top, which
# cannot be kept; the other units, unchanged since release 1.2 and drawn by that release's configuration, are
# simulated as written, with the modules inside them.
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
