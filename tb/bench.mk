BENCH_TOP := alyssum_sync_tb
BENCH_FILES := tb/bench_random.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	tb/sample_player.sv tb/descriptor_driver.sv tb/ahb_master.sv tb/symbol_checker.sv tb/alyssum_sync_tb.sv
BENCH_TESTS := workload sps5p3 sps8 sps16 backpressure reset_smp reset_fec reset_ahb search tables tloop wrap
BENCH_DIR := build/verif
CASE_FILES := $(wildcard tests/cases/*/*.hex)

# the wrappers instantiate kit cells; the kit's functional models stand in for them here
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_FLAGS := +define+FUNCTIONAL +define+UNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj

.PHONY: cases bench bench-build

cases:
	python3 model/gen_cases.py

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) $(CELL_FLAGS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP) $(CASE_FILES)
	sh tb/run_bench.sh $(BENCH_DIR)/obj/V$(BENCH_TOP) $(BENCH_DIR)/logs $(BENCH_TESTS)
