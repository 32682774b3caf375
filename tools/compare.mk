# ============================================================================
# compare.mk : Bench logs against the release 3.0 bench
# ============================================================================

.PHONY: bench_compare bench_compare_fail_once

COMPARE_DIR      = build/compare
COMPARE_DESIGN   = design.json
COMPARE_PERIOD   = 0.5333
COMPARE_TIMEOUT ?= 300
COMPARE_RELEASE  = $(COMPARE_DIR)/release_3_0
COMPARE_BENCH    = $(COMPARE_DIR)/bench
COMPARE_FAULTY   = $(COMPARE_DIR)/faulty
COMPARE_SCRIPT   = scripts/bench_compare.py

# Stimulus change of the faulty copy: the steady trickle one cycle longer
COMPARE_FAULT_FROM = wait_cycles(6000);
COMPARE_FAULT_TO   = wait_cycles(6001);
COMPARE_FAULT_RUN  = trickle

# ----------------------------------------------------------------------------
# Bench copies
# ----------------------------------------------------------------------------
# $(call compare_release) writes the tb/ and model/ of release 3.0 into
# COMPARE_RELEASE with a file list that points there
define compare_release
	@git cat-file -e $(RELEASE_3_0_COMMIT)^{commit} 2> /dev/null \
	    || { echo "$@: FAIL: release 3.0 commit $(RELEASE_3_0_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(COMPARE_RELEASE)
	@mkdir -p $(COMPARE_RELEASE)
	@git archive $(RELEASE_3_0_COMMIT) tb model | tar -x -C $(COMPARE_RELEASE)
	@sed -E 's#^(model|tb)/#$(COMPARE_RELEASE)/\1/#' $(COMPARE_RELEASE)/tb/files.f > $(COMPARE_RELEASE)/files.f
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
# $(call compare_runs,FOLDERS) builds the bench of each folder on rtl/ at
# joigny_te's sizes, then runs every entry of the design file's plusargs
# with each, THREADS at a time, into FOLDER/logs/NAME.log. A run whose simulator
# exits non-zero gets a last line that says so, which the comparison fails.
define compare_runs
	@for folder in $(1); do \
	    echo "$@: building the bench of $$folder/files.f"; \
	    $(SIM) sim -f $(RTL_LIST) -f $$folder/files.f $(ICG_MODEL) --top joigny_te_tb \
	        --timescale 1ns/1ps --lint-only > $$folder/build.log 2>&1 \
	        || { tail -5 $$folder/build.log; echo "$@: FAIL: the bench of $$folder does not build"; exit 1; }; \
	    rm -rf $$folder/logs; \
	    mkdir -p $$folder/logs; \
	done
	@python3 $(COMPARE_SCRIPT) runs $(COMPARE_DESIGN) > $(COMPARE_DIR)/runs.txt
	@echo "$@: $$(wc -l < $(COMPARE_DIR)/runs.txt) runs with each of $(1), period $(COMPARE_PERIOD) ns, $(THREADS) at a time"
	@for folder in $(1); do \
	    while read -r name plusargs; do echo "$$folder $$name $$plusargs"; done < $(COMPARE_DIR)/runs.txt; \
	done | xargs -P $(THREADS) -L 1 sh -c ' \
	    folder=$$1; name=$$2; shift 2; log=$$folder/logs/$$name.log; \
	    timeout $(COMPARE_TIMEOUT) $(SIM) sim -f $(RTL_LIST) -f $$folder/files.f $(ICG_MODEL) --top joigny_te_tb \
	        --timescale 1ns/1ps --seed 1 --threads 1 "$$@" +verbose +period_ns=$(COMPARE_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then echo "simulator exit $$status" >> $$log; fi; \
	    echo "  $$log: $$(tail -1 $$log)"' sh
endef

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
bench_compare:
	$(compare_release)
	$(call compare_list,$(COMPARE_BENCH))
	$(call compare_runs,$(COMPARE_RELEASE) $(COMPARE_BENCH))
	@python3 $(COMPARE_SCRIPT) compare $(COMPARE_DESIGN) $(COMPARE_RELEASE)/logs $(COMPARE_BENCH)/logs \
	    > $(COMPARE_DIR)/bench_compare.txt; \
	status=$$?; \
	grep -v "^SAME" $(COMPARE_DIR)/bench_compare.txt | head -60; \
	if [ $$status -ne 0 ]; then echo "bench_compare: FAIL: see $(COMPARE_DIR)/bench_compare.txt"; exit 1; fi
	@echo "bench_compare: PASS: every run of the bench equals release 3.0's log and ends in BENCH PASS"

# The copy must differ from release 3.0 in the changed run, with every log
# present and passing, so a copy that breaks the build or a run cannot pass
bench_compare_fail_once:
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
	    > $(COMPARE_DIR)/bench_compare_fail_once.txt; \
	status=$$?; \
	grep -v "^SAME" $(COMPARE_DIR)/bench_compare_fail_once.txt | head -30; \
	if [ $$status -eq 1 ] && grep -q "^DIFFER $(COMPARE_FAULT_RUN):" $(COMPARE_DIR)/bench_compare_fail_once.txt; then \
	    echo "bench_compare_fail_once: PASS: the copy with $(COMPARE_FAULT_TO) fails the comparison in $(COMPARE_FAULT_RUN)"; \
	else \
	    echo "bench_compare_fail_once: FAIL: comparison exit $$status, $(COMPARE_FAULT_RUN) not found to differ"; exit 1; \
	fi
