# logs, locks and summary
RELEASE_DIR := build/release
RELEASE_CONFIGURATIONS := compact-peak
SIGNOFF_CMD ?= signoff
# cores of each sign-off run, pinned like the builds' threads
SIGNOFF_CORES ?= 8

# A whole sign-off peaks at about 35 GB in its DRC step, so the number of sign-offs at once is the machine's memory
# over that peak, read when the run starts.
SIGNOFF_PEAK_GB := 35
SIGNOFF_PARALLEL ?= $(shell awk '/^MemTotal:/ { runs = int($$2 / ($(SIGNOFF_PEAK_GB) * 1048576)); \
    print (runs > 1 ? runs : 1) }' /proc/meminfo)

# Every step runs serially at the thread counts of the released designs' own runs, whatever runs beside it, so that
# the digests stay equal. -S drops the -k of the make that starts the configurations.
RELEASE_MAKE = $(MAKE) --no-print-directory -j1 -S THREADS=$(THREADS) BACKEND_THREADS=$(BACKEND_THREADS)

# configuration
release_config_compact-peak := signoff/$(DESIGN_TOP)_compact_peak.toml
# the SRAM LEF copies that the configuration's layout checks name, which release 1.8's own folders do not hold
release_build_compact-peak = compact-peak-final $(SIGNOFF_MACRO_VIEWS)
release_checks_compact-peak := compact-peak-checks compact-peak-handoff
release_keep_compact-peak :=

.PHONY: release-configurations $(foreach name,$(RELEASE_CONFIGURATIONS),release-build-$(name) release-run-$(name))
release-configurations: $(addprefix release-run-,$(RELEASE_CONFIGURATIONS))

# build of one configuration
$(addprefix release-build-,$(RELEASE_CONFIGURATIONS)): release-build-%:
	@mkdir -p $(RELEASE_DIR)
	@date +%s > $(RELEASE_DIR)/$*.start
	@echo "$*: build started at $$(date +%H:%M)"
	@echo "make $(release_build_$*), at $$(date +%H:%M)" >> $(RELEASE_DIR)/$*.log
	@if $(RELEASE_MAKE) $(release_keep_$*) $(release_build_$*) >> $(RELEASE_DIR)/$*.log 2>&1; then \
	    echo "$*: build done at $$(date +%H:%M)"; \
	else \
	    echo "build failed" > $(RELEASE_DIR)/$*.checks; date +%s > $(RELEASE_DIR)/$*.end; \
	    echo "$*: build FAILED at $$(date +%H:%M), see $(RELEASE_DIR)/$*.log"; exit 1; \
	fi

# sign-off in one of SIGNOFF_PARALLEL slots, each a lock file that the command holds open while it runs; then the
# project's own checks and hand-off views
define signoff_slot
slot=0; \
    while [ $$slot -eq 0 ]; do \
        for candidate in $$(seq 1 $(SIGNOFF_PARALLEL)); do \
            exec 9> $(RELEASE_DIR)/signoff-$$candidate.lock; \
            if flock -n 9; then slot=$$candidate; break; fi; \
        done; \
        [ $$slot -ne 0 ] || sleep 20; \
    done
endef

$(addprefix release-run-,$(RELEASE_CONFIGURATIONS)): release-run-%: release-build-%
	@$(signoff_slot); \
	echo "$*: sign-off started at $$(date +%H:%M) in slot $$slot"; \
	echo "$(SIGNOFF_CMD) run $(release_config_$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS), at $$(date +%H:%M)" \
	    >> $(RELEASE_DIR)/$*.log; \
	status=0; \
	$(SIGNOFF_CMD) run $(release_config_$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >> $(RELEASE_DIR)/$*.log 2>&1 \
	    || status=1; \
	exec 9>&-; \
	echo "$*: sign-off ended at $$(date +%H:%M), own checks started"; \
	echo "make $(release_checks_$*), at $$(date +%H:%M)" >> $(RELEASE_DIR)/$*.log; \
	if $(foreach lock,$(release_locks_$*),flock $(RELEASE_DIR)/$(lock).lock) \
	    $(RELEASE_MAKE) $(release_keep_$*) $(release_checks_$*) >> $(RELEASE_DIR)/$*.log 2>&1; then \
	    echo passed > $(RELEASE_DIR)/$*.checks; \
	else echo failed > $(RELEASE_DIR)/$*.checks; status=1; fi; \
	date +%s > $(RELEASE_DIR)/$*.end; \
	echo "$*: own checks $$(cat $(RELEASE_DIR)/$*.checks) at $$(date +%H:%M)"; \
	exit $$status

# one line for each configuration: the sign-off's verdict, the own checks and the minutes from its build's start
.PHONY: release-summary
release-summary:
	@for name in $(RELEASE_CONFIGURATIONS); do \
	    log=$(RELEASE_DIR)/$$name.log; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log 2>/dev/null | tail -1); \
	    checks=$$(cat $(RELEASE_DIR)/$$name.checks 2>/dev/null); \
	    if [ ! -f $(RELEASE_DIR)/$$name.start ]; then \
	        printf '%-12s not run, a build that it needs failed\n' $$name; \
	    elif [ "$$checks" = "build failed" ]; then \
	        printf '%-12s build failed, no sign-off and no own checks\n' $$name; \
	    else \
	        minutes=$$(( ($$(cat $(RELEASE_DIR)/$$name.end) - $$(cat $(RELEASE_DIR)/$$name.start)) / 60 )); \
	        printf '%-12s %s | own checks %s | %s min\n' $$name "$${verdict:-no sign-off verdict}" \
	            "$${checks:-not run}" $$minutes; \
	    fi; \
	done | tee $(RELEASE_DIR)/summary.txt
