kind = "block"
kit = "sky130hd"

# the compact derivative: the base grade's block in a smaller outline, with every clock, port budget and target of
# alyssum_sync.limits.toml; only the outline goal differs

# twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# clocks, setup uncertainty at 3% of the period

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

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

# ports by interface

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

# workload throughput at 4.2 samples per symbol

[[goal]]
figure = "bench_burst_mbaud"
min = 76.0

# outline of the derivative: about 55% standard-cell utilization at placement over the core less the six macros,
# about 1.6:1, with the die ring

[[goal]]
figure = "die_area_um2"
max = 3000000
