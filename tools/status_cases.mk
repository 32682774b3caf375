# ============================================================================
# status_cases.mk : Directed cases of OVERFLOWED at the AHB side
# ============================================================================

.PHONY: clear_window_test clear_window_fail_once first_read_test

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The cases run in the reset faults bench, every case file at every seed, at
# the level of DESIGN with its defines and core_clk period. One simulation
# thread and one build thread a run, four runs at a time.
STATUS_CASES_SEEDS    ?= 1 2 3 4
STATUS_CASES_RTL_LIST ?= $(RTL_LIST)
STATUS_CASES_JOBS      = 4
CLEAR_WINDOW_DIR       = build/clear_window/$(DESIGN)
CLEAR_WINDOW_CASES     = $(sort $(wildcard tests/cases/clear_window_*.f))
FIRST_READ_DIR         = build/first_read/$(DESIGN)
FIRST_READ_CASES       = $(sort $(wildcard tests/cases/first_read_*.f))

# $(call status_cases_sim,LABEL,CASES,SOURCES,OUT) runs every case file of
# CASES at every seed on SOURCES into OUT/NAME_sSEED.log, with the exit
# status beside each log
define status_cases_sim
	@test -n "$(2)" || { echo "$(1): FAIL: no case file"; exit 1; }
	@rm -rf $(4) && mkdir -p $(4)
	@echo "$(1): $(words $(2)) cases at seeds $(STATUS_CASES_SEEDS), $(DESIGN) at $(BENCH_PERIOD) ns, logs in $(4)"
	@start=$$(date +%s); count=0; \
	for case in $(2); do \
	    name=$$(basename $$case .f); \
	    for seed in $(STATUS_CASES_SEEDS); do \
	        { timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) $(3) -f $(RESET_FAULTS_TB_LIST) --top $(RESET_FAULTS_TOP) \
	              --timescale 1ns/1ps --seed $$seed --threads 1 --build-threads 1 -f $$case +seed=$$seed \
	              +period_ns=$(BENCH_PERIOD) > $(4)/$${name}_s$$seed.log 2>&1; \
	          echo $$? > $(4)/$${name}_s$$seed.status; } & \
	        count=$$((count + 1)); \
	        if [ $$((count % $(STATUS_CASES_JOBS))) -eq 0 ]; then wait; fi; \
	    done; \
	done; \
	wait; \
	echo "$(1): wall $$(( $$(date +%s) - start )) s"
endef

# $(call status_cases_judge,LABEL,CASES,OUT) prints one line a run and the
# count. A run passes when it started, exits 0, prints no ERROR line and
# ends in CASE NAME: PASS and BENCH PASS. A failed run gives the number of
# its placement or round lines that failed.
define status_cases_judge
	@passed=0; failed=0; \
	for case in $(2); do \
	    name=$$(basename $$case .f); \
	    label=$$(sed -n 's/^+case=//p' $$case); \
	    for seed in $(STATUS_CASES_SEEDS); do \
	        log=$(3)/$${name}_s$$seed.log; status=$$(cat $(3)/$${name}_s$$seed.status 2>/dev/null || echo none); \
	        rounds=$$(grep -c '^PLACEMENT \|^ROUND ' $$log 2>/dev/null); \
	        misses=$$(grep -c '^\(PLACEMENT\|ROUND\) .*: FAIL$$' $$log 2>/dev/null); \
	        if [ "$$label" != "$$name" ]; then \
	            result="FAIL: $$case names +case=$$label"; \
	        elif [ ! -r $$log ]; then \
	            result="FAIL: no log"; \
	        elif [ "$$status" = 124 ]; then \
	            result="FAIL: time-out after $(CHECKS_TIMEOUT) s"; \
	        elif ! grep -q "^run reset_faults $$name seed $$seed " $$log; then \
	            result="FAIL: did not start, exit $$status, $$(tail -1 $$log | cut -c1-200)"; \
	        elif [ "$$status" != 0 ]; then \
	            result="FAIL: exit $$status"; \
	        elif ! grep -q '^ERROR' $$log && grep -q "^CASE $$name: PASS" $$log \
	             && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	            result="PASS: $$(sed -n "s/^CASE $$name: PASS: //p" $$log | cut -c1-300)"; \
	        elif grep -q "^CASE $$name: FAIL" $$log; then \
	            result="FAIL: $$misses of $$rounds rounds, $$(sed -n "s/^CASE $$name: FAIL: //p" $$log | cut -c1-300)"; \
	        else \
	            result="FAIL: no CASE line, $$(tail -1 $$log | cut -c1-200)"; \
	        fi; \
	        echo "$(1): $$name seed $$seed: $$result"; \
	        case "$$result" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	    done; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
clear_window_test:
	$(call check_inputs,clear_window_test,$(STATUS_CASES_RTL_LIST) $(RESET_FAULTS_TB_LIST) $(ICG_MODEL) $(CLEAR_WINDOW_CASES))
	$(call status_cases_sim,clear_window_test,$(CLEAR_WINDOW_CASES),-f $(STATUS_CASES_RTL_LIST) $(ICG_MODEL),$(CLEAR_WINDOW_DIR)/rtl)
	$(call status_cases_judge,clear_window_test,$(CLEAR_WINDOW_CASES),$(CLEAR_WINDOW_DIR)/rtl)

first_read_test:
	$(call check_inputs,first_read_test,$(STATUS_CASES_RTL_LIST) $(RESET_FAULTS_TB_LIST) $(ICG_MODEL) $(FIRST_READ_CASES))
	$(call status_cases_sim,first_read_test,$(FIRST_READ_CASES),-f $(STATUS_CASES_RTL_LIST) $(ICG_MODEL),$(FIRST_READ_DIR)/rtl)
	$(call status_cases_judge,first_read_test,$(FIRST_READ_CASES),$(FIRST_READ_DIR)/rtl)

# ----------------------------------------------------------------------------
# Judge seen failing
# ----------------------------------------------------------------------------
# A copy of the bench whose window for 1 ends 12 core_clk periods before H0,
# one more than port behaviour 7.3, must fail every seed on the placements
# at 11 edges and only on them
CLEAR_WINDOW_BAD_DIR = $(CLEAR_WINDOW_DIR)/fail_once
CLEAR_WINDOW_BAD_ERROR = ^ERROR [0-9]*: clear_window_held_back: H0 - R = 11 (11\.[0-9]* core_clk cycles), phase [0-7]: OVERFLOWED read 0 after the copy

clear_window_fail_once:
	$(call check_inputs,clear_window_fail_once,$(STATUS_CASES_RTL_LIST) $(RESET_FAULTS_TB_LIST) $(ICG_MODEL) $(CLEAR_WINDOW_CASES))
	@rm -rf $(CLEAR_WINDOW_BAD_DIR) && mkdir -p $(CLEAR_WINDOW_BAD_DIR)
	@bench=$$(grep 'reset_faults_tb\.sv$$' $(RESET_FAULTS_TB_LIST)); \
	if [ -z "$$bench" ] || [ ! -r "$$bench" ]; then \
	    echo "clear_window_fail_once: FAIL: no bench in $(RESET_FAULTS_TB_LIST)"; exit 1; fi; \
	sed -e 's/^\(  localparam int CLEAR_LIMIT *= \)11;$$/\112;/' $$bench > $(CLEAR_WINDOW_BAD_DIR)/bench.sv; \
	if cmp -s $$bench $(CLEAR_WINDOW_BAD_DIR)/bench.sv; then \
	    echo "clear_window_fail_once: FAIL: window limit not found in $$bench"; exit 1; fi; \
	sed -e "s|^$$bench\$$|$(CLEAR_WINDOW_BAD_DIR)/bench.sv|" $(RESET_FAULTS_TB_LIST) > $(CLEAR_WINDOW_BAD_DIR)/files.f
	@$(MAKE) --no-print-directory clear_window_test RESET_FAULTS_TB_LIST=$(CLEAR_WINDOW_BAD_DIR)/files.f \
	    CLEAR_WINDOW_DIR=$(CLEAR_WINDOW_BAD_DIR) > $(CLEAR_WINDOW_BAD_DIR)/make.log 2>&1; \
	runs=0; bad=0; \
	for seed in $(STATUS_CASES_SEEDS); do \
	    log=$(CLEAR_WINDOW_BAD_DIR)/rtl/clear_window_held_back_s$$seed.log; runs=$$((runs + 1)); \
	    errors=$$(grep -c '^ERROR' $$log 2>/dev/null || true); \
	    expected=$$(grep -c '$(CLEAR_WINDOW_BAD_ERROR)' $$log 2>/dev/null || true); \
	    if [ "$$(tail -1 $$log 2>/dev/null)" = "BENCH PASS" ] || [ "$${errors:-0}" -eq 0 ]; then \
	        echo "clear_window_fail_once: seed $$seed: FAIL: passed with the wider window"; bad=$$((bad + 1)); \
	    elif [ "$$errors" != "$$expected" ]; then \
	        echo "clear_window_fail_once: seed $$seed: FAIL: $$((errors - expected)) errors of another kind"; bad=$$((bad + 1)); \
	    else \
	        echo "clear_window_fail_once: seed $$seed: PASS: $$errors errors, all at H0 - R = 11 edges"; fi; \
	done; \
	test $$bad -eq 0 || exit 1; \
	echo "clear_window_fail_once: PASS: the wider window fails $$runs of $$runs seeds"
