kind = "block"
kit = "sky130hd"

# the 84 MHz grade: the same block with clk_smp at 84.0 MHz (336 MS/s over four lanes); clk_fec, clk_ahb and
# scan_clk as in the base grade, so only clk_smp's period and uncertainty differ from alyssum_sync.limits.toml

# twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM at 4 mW at 80 MHz, scaled to 84 MHz
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.2, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.2 }

# clocks, setup uncertainty at 3% of the period

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 11.904
uncertainty_ns = [0.05, 0.357]

[[timing.clock]]
name = "clk_fec"
modes = ["func"]
period_ns = 11.904
uncertainty_ns = [0.05, 0.357]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports by interface; the neighbours' delays are those of the base grade

[[timing.port]]
name = ["smp_valid", "smp_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["sym_valid", "sym_data*"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["sym_ready"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["desc_valid", "desc_data*", "desc_ready"]
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# workload throughput at 4.2 samples per symbol: 336 MS/s over 4.2 is 80.0 Mbaud

[[goal]]
figure = "bench_burst_mbaud"
min = 80.0

# the area of the base grade's outline; the grade's own configuration holds its width, height and pins to the
# released layout

[[goal]]
figure = "die_area_um2"
max = 3300000
