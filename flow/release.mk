# logs, locks and summary
RELEASE_DIR := build/release
RELEASE_CONFIGURATIONS := release eco grade84 compact compact-eco compact-peak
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

# Release 1.2's build and release 1.3's synthesis are made once, before the other configurations start, and the
# later steps take them as they stand (-o). Each make rewrites the input stamps of every stage that it walks, and two
# makes that walk one stage at once can leave a stamp half written and start a rebuild under a running sign-off.
RELEASE_BASE_FILES = $(FINAL_DIR)/$(DESIGN_TOP).def $(ECO_START) $(STITCH_LOG) $(GRADE_PIN_SOURCE)
RELEASE_KEEP = $(addprefix -o ,$(RELEASE_BASE_FILES) eco-synth)

# configurations
release_config_release := signoff/$(DESIGN_TOP).toml
release_build_release := final gds final_timing eco-synth
release_checks_release := clocks checks flow-checks check
release_keep_release :=

release_config_eco := signoff/$(DESIGN_TOP)_eco.toml
release_build_eco := eco-final
release_checks_eco := eco-checks eco-handoff
release_keep_eco = $(RELEASE_KEEP)

release_config_grade84 := signoff/$(DESIGN_TOP)_84.toml
release_build_grade84 := grade84-final
release_checks_grade84 := grade84-checks grade84-handoff
release_keep_grade84 = $(RELEASE_KEEP)

release_config_compact := signoff/$(DESIGN_TOP)_compact.toml
release_build_compact := compact-final
release_checks_compact := compact-checks compact-handoff
release_keep_compact = $(RELEASE_KEEP)

release_config_compact-eco := signoff/$(DESIGN_TOP)_compact_eco.toml
release_build_compact-eco := peak-final
release_checks_compact-eco := peak-checks peak-handoff
release_keep_compact-eco = $(RELEASE_KEEP)

release_config_compact-peak := signoff/$(DESIGN_TOP)_compact_peak.toml
release_build_compact-peak := compact-peak-final
release_checks_compact-peak := compact-peak-checks compact-peak-handoff
release_keep_compact-peak = $(RELEASE_KEEP)

# Two own checks start a make of their own, which takes nothing as it stands. The derivative's floorplan check on a
# bad outline walks release 1.2's placement, and the grade's slot check walks the ECO's final views. The checks that
# walk the same folder take turns on its lock.
release_locks_release := flow
release_locks_eco := eco
release_locks_grade84 := eco
release_locks_compact := flow

# order of the configurations
release-build-eco release-build-grade84 release-build-compact: release-build-release
release-build-compact-eco: release-build-compact
# the respin's sources are release 1.6's patched copy, whose stages the change's build walks too
release-build-compact-peak: release-build-compact-eco
release-run-grade84 release-run-compact: release-build-eco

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
