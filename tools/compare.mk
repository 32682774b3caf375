# ============================================================================
# compare.mk : Bench logs against the release 4.0 bench
# ============================================================================

.PHONY: bench_compare bench_compare_fail_once

# Both benches run at the level of DESIGN: its design file's plusargs, its
# defines and its core_clk period
COMPARE_DIR      = build/compare/$(DESIGN)
COMPARE_DESIGN   = $(DESIGN_FILE)
COMPARE_PERIOD   = $(BENCH_PERIOD)
COMPARE_TIMEOUT ?= 300
COMPARE_COMMIT   = $(RELEASE_4_0_COMMIT)
COMPARE_RELEASE  = $(COMPARE_DIR)/release_4_0
COMPARE_BENCH    = $(COMPARE_DIR)/bench
COMPARE_FAULTY   = $(COMPARE_DIR)/faulty
COMPARE_SCRIPT   = scripts/bench_compare.py

# Stimulus change of the faulty copy: the steady trickle one cycle longer
COMPARE_FAULT_FROM = wait_cycles(6000);
COMPARE_FAULT_TO   = wait_cycles(6001);
COMPARE_FAULT_RUN  = trickle

# ----------------------------------------------------------------------------
# Runs judged alone
# ----------------------------------------------------------------------------
# The bench holds core_rst_n for the longer of 32 core_clk cycles and 20 ns,
# and the release 4.0 bench for 32 cycles. Where the two differ, the longer
# resets of reset_lengths move every later edge against atb_clk and hclk, so
# that run must pass but is not compared.
COMPARE_CORE_RESET = $(shell awk -v period=$(COMPARE_PERIOD) \
                       'BEGIN { n = int(20 / period); if (n * period < 20) n++; print ((n > 32) ? n : 32) }')
COMPARE_RESET_RUNS = $(if $(filter-out 32,$(COMPARE_CORE_RESET)),reset_lengths)

# The sync run ends with steps at SYNC_PERIOD 61 to 64 that release 4.0's
# bench does not have, so the two logs part there at both levels. Both
# benches must still pass it.
COMPARE_SYNC_RUNS  = sync
COMPARE_OWN_RUNS   = $(strip $(COMPARE_RESET_RUNS) $(COMPARE_SYNC_RUNS))

# Release 4.0's bench asks for OVERFLOW on the first restart after a core
# reset that follows the release of an ATB reset whose overflow restart is
# still owed. The bench takes the rule of port behaviour, section 8.4, under
# which that core reset ends the restart. Seed 9 of the random run reaches
# that order only at joigny_te_lite, where release 4.0's bench therefore
# fails on the RTL. The run is judged there by this bench alone, and its
# reference log not at all.
COMPARE_ALONE_joigny_te_lite = random_9
COMPARE_ALONE_RUNS           = $(COMPARE_ALONE_$(DESIGN))
COMPARE_SKIPPED              = $(strip $(COMPARE_OWN_RUNS) $(COMPARE_ALONE_RUNS))

define compare_own_note
	@echo "$@: $(COMPARE_SYNC_RUNS) left out of the comparison and judged by its own checks alone:" \
	     "it ends with steps at SYNC_PERIOD 61 to 64 that release 4.0's bench does not have," \
	     "so the logs differ from there on, and both benches must pass it"
	@if [ -n "$(COMPARE_RESET_RUNS)" ]; then \
	    echo "$@: $(COMPARE_RESET_RUNS) left out of the comparison and judged by its own checks alone:" \
	         "at $(COMPARE_PERIOD) ns its core resets last $(COMPARE_CORE_RESET) core_clk cycles against 32" \
	         "in release 4.0, which moves every later edge against atb_clk and hclk"; \
	else \
	    echo "$@: reset_lengths compared: at $(COMPARE_PERIOD) ns the core reset minimum" \
	         "is release 4.0's 32 core_clk cycles"; \
	fi
	@if [ -n "$(COMPARE_ALONE_RUNS)" ]; then \
	    echo "$@: $(COMPARE_ALONE_RUNS) left out of the comparison and judged by the bench's own checks alone," \
	         "release 4.0's log not judged: at $(DESIGN) it meets a core reset after the release of an ATB reset" \
	         "whose overflow restart is still owed, where release 4.0's bench asks for OVERFLOW and port behaviour," \
	         "section 8.4, lets the core reset end the restart"; \
	fi
endef

# ----------------------------------------------------------------------------
# Bench copies
# ----------------------------------------------------------------------------
# $(call compare_release) writes the tb/ and model/ of release 4.0 into
# COMPARE_RELEASE with a file list that points there. That bench names the
# top module joigny_te, so its copy names the level's top instead.
define compare_release
	@test -n "$(COMPARE_COMMIT)" || { echo "$@: FAIL: RELEASE_4_0_COMMIT is not set"; exit 1; }
	@git cat-file -e $(COMPARE_COMMIT)^{commit} 2> /dev/null \
	    || { echo "$@: FAIL: release 4.0 commit $(COMPARE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(COMPARE_RELEASE)
	@mkdir -p $(COMPARE_RELEASE)
	@git archive $(COMPARE_COMMIT) tb model | tar -x -C $(COMPARE_RELEASE)
	@sed -E 's#^(model|tb)/#$(COMPARE_RELEASE)/\1/#' $(COMPARE_RELEASE)/tb/files.f > $(COMPARE_RELEASE)/files.f
	@if [ "$(TOP)" != joigny_te ]; then \
	    bench=$(COMPARE_RELEASE)/tb/joigny_te_tb.sv; \
	    cp $$bench $$bench.orig; \
	    sed -i 's/^  joigny_te dut (/  $(TOP) dut (/' $$bench; \
	    changed=$$(diff $$bench.orig $$bench | grep -c '^>'); \
	    rm -f $$bench.orig; \
	    if [ $$changed -ne 1 ]; then \
	        echo "$@: FAIL: $$changed instance lines of the release 4.0 bench renamed, 1 expected"; exit 1; fi; \
	    echo "$@: the release 4.0 bench instantiates joigny_te, its copy $(TOP)"; \
	fi
endef

# $(call compare_list,FOLDER) points FOLDER's file list at the bench of
# this checkout
define compare_list
	@mkdir -p $(1)
	@cp tb/files.f $(1)/files.f
endef

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
# $(call compare_runs,FOLDERS) builds the bench of each folder on rtl/ with
# the level's defines, then runs every entry of the design file's plusargs
# with each, THREADS at a time, into FOLDER/logs/NAME.log. A run whose
# simulator times out, crashes or exits non-zero gets a last line that says
# so, which the comparison fails.
define compare_runs
	@for folder in $(1); do \
	    echo "$@: building the bench of $$folder/files.f"; \
	    $(SIM) sim $(SIM_DEFINES) -f $(RTL_LIST) -f $$folder/files.f $(ICG_MODEL) --top joigny_te_tb \
	        --timescale 1ns/1ps --lint-only > $$folder/build.log 2>&1 \
	        || { tail -5 $$folder/build.log; echo "$@: FAIL: the bench of $$folder does not build"; exit 1; }; \
	    rm -rf $$folder/logs; \
	    mkdir -p $$folder/logs; \
	done
	@python3 $(COMPARE_SCRIPT) runs $(COMPARE_DESIGN) > $(COMPARE_DIR)/runs.txt \
	    || { echo "$@: FAIL: no runs read from $(COMPARE_DESIGN)"; exit 1; }
	@echo "$@: $$(wc -l < $(COMPARE_DIR)/runs.txt) runs of $(COMPARE_DESIGN) with each of $(1)," \
	     "period $(COMPARE_PERIOD) ns, defines '$(SIM_DEFINES)', $(THREADS) at a time"
	@for folder in $(1); do \
	    while read -r name plusargs; do echo "$$folder $$name $$plusargs"; done < $(COMPARE_DIR)/runs.txt; \
	done | xargs -P $(THREADS) -L 1 sh -c ' \
	    folder=$$1; name=$$2; shift 2; log=$$folder/logs/$$name.log; \
	    timeout $(COMPARE_TIMEOUT) $(SIM) sim $(SIM_DEFINES) -f $(RTL_LIST) -f $$folder/files.f $(ICG_MODEL) \
	        --top joigny_te_tb --timescale 1ns/1ps --seed 1 --threads 1 "$$@" +verbose \
	        +period_ns=$(COMPARE_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 124 ]; then echo "simulator time-out after $(COMPARE_TIMEOUT) s" >> $$log; \
	    elif [ $$status -gt 128 ]; then echo "simulator killed by signal $$((status - 128))" >> $$log; \
	    elif [ $$status -ne 0 ]; then echo "simulator exit $$status" >> $$log; fi; \
	    echo "  $$log: $$(tail -1 $$log)"' sh
endef

COMPARE_INPUTS = $(RTL_LIST) $(RTL) tb/files.f $(ICG_MODEL) $(COMPARE_SCRIPT) $(COMPARE_DESIGN)

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
bench_compare:
	$(call check_inputs,bench_compare,$(COMPARE_INPUTS))
	$(compare_own_note)
	$(compare_release)
	$(call compare_list,$(COMPARE_BENCH))
	$(call compare_runs,$(COMPARE_RELEASE) $(COMPARE_BENCH))
	@python3 $(COMPARE_SCRIPT) compare $(COMPARE_DESIGN) $(COMPARE_RELEASE)/logs $(COMPARE_BENCH)/logs \
	    $(addprefix --own ,$(COMPARE_OWN_RUNS)) $(addprefix --alone ,$(COMPARE_ALONE_RUNS)) \
	    > $(COMPARE_DIR)/bench_compare.txt; \
	status=$$?; \
	grep -v "^SAME" $(COMPARE_DIR)/bench_compare.txt | head -60; \
	if [ $$status -ne 0 ]; then echo "bench_compare: FAIL: see $(COMPARE_DIR)/bench_compare.txt"; exit 1; fi
	@echo "bench_compare: PASS: $(DESIGN) at $(COMPARE_PERIOD) ns, every compared run of the bench equals" \
	     "release 4.0's log and every run ends in BENCH PASS$(if $(COMPARE_SKIPPED), ($(COMPARE_SKIPPED) judged alone))"

# The copy must differ from release 4.0 in the changed run, with every log
# present and passing, so a copy that breaks the build or a run cannot pass
bench_compare_fail_once:
	$(call check_inputs,bench_compare_fail_once,$(COMPARE_INPUTS))
	$(compare_own_note)
	$(compare_release)
	@rm -rf $(COMPARE_FAULTY)
	@mkdir -p $(COMPARE_FAULTY)
	@cp -r tb model $(COMPARE_FAULTY)/
	@sed -i 's/$(COMPARE_FAULT_FROM)/$(COMPARE_FAULT_TO)/' $(COMPARE_FAULTY)/tb/joigny_te_tb.sv
	@changed=$$(diff tb/joigny_te_tb.sv $(COMPARE_FAULTY)/tb/joigny_te_tb.sv | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then \
	    echo "bench_compare_fail_once: FAIL: $$changed lines changed in the copy, 1 expected"; exit 1; fi
	@sed -E 's#^(model|tb)/#$(COMPARE_FAULTY)/\1/#' tb/files.f > $(COMPARE_FAULTY)/files.f
	$(call compare_runs,$(COMPARE_RELEASE) $(COMPARE_FAULTY))
	@python3 $(COMPARE_SCRIPT) compare $(COMPARE_DESIGN) $(COMPARE_RELEASE)/logs $(COMPARE_FAULTY)/logs \
	    $(addprefix --own ,$(COMPARE_OWN_RUNS)) $(addprefix --alone ,$(COMPARE_ALONE_RUNS)) \
	    > $(COMPARE_DIR)/bench_compare_fail_once.txt; \
	status=$$?; \
	grep -v "^SAME" $(COMPARE_DIR)/bench_compare_fail_once.txt | head -30; \
	if [ $$status -eq 1 ] && grep -q "^DIFFER $(COMPARE_FAULT_RUN):" $(COMPARE_DIR)/bench_compare_fail_once.txt; then \
	    echo "bench_compare_fail_once: PASS: $(DESIGN), the copy with $(COMPARE_FAULT_TO) fails the comparison" \
	         "in $(COMPARE_FAULT_RUN)"; \
	else \
	    echo "bench_compare_fail_once: FAIL: comparison exit $$status, $(COMPARE_FAULT_RUN) not found to differ"; exit 1; \
	fi
