# four-state runs of the bench
BENCH_FOUR_STATE_FLAGS := --timescale 1ns/1ps --top $(BENCH_TOP) $(CELL_FLAGS)

.PHONY: bench-four-state
bench-four-state: $(CASE_FILES)
	@mkdir -p $(BENCH_DIR)/four_state
	@seed=1; failed=0; for test in $(BENCH_TESTS); do \
		poppy sim $(BENCH_FOUR_STATE_FLAGS) $(RTL_FILES) $(BENCH_FILES) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_DIR)/four_state/$$test.log 2>&1; \
		result=$$(grep 'BENCH' $(BENCH_DIR)/four_state/$$test.log | tail -n 1); \
		printf '%-13s seed %2d %s\n' $$test $$seed "$$result"; \
		case "$$result" in "BENCH PASS") ;; *) failed=1;; esac; \
		seed=$$((seed + 1)); \
	done; exit $$failed
