# ============================================================================
# reset_faults.mk : Directed cases of six faults around the resets
# ============================================================================

.PHONY: reset_faults_test reset_faults_gates reset_faults_fail_once

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Every case file runs at every seed, at the level of DESIGN with its
# defines and core_clk period. One simulation thread and one build thread a
# run, four runs at a time.
RESET_FAULTS_DIR       = build/reset_faults/$(DESIGN)
RESET_FAULTS_TB_LIST   = tests/reset_faults/files.f
RESET_FAULTS_TOP       = joigny_te_reset_faults_tb
RESET_FAULTS_CASES     = $(sort $(wildcard tests/cases/reset_faults_*.f))
RESET_FAULTS_LABELS    = $(patsubst tests/cases/reset_faults_%.f,%,$(RESET_FAULTS_CASES))
RESET_FAULTS_SEEDS    ?= 1 2
RESET_FAULTS_RTL_LIST ?= $(RTL_LIST)
RESET_FAULTS_NETLIST  ?= $(BUILD)/6_final.v
RESET_FAULTS_THREADS   = --threads 1 --build-threads 1
RESET_FAULTS_JOBS      = 4

# Release 4.1, the RTL in which the six faults were seen
RESET_FAULTS_OLD_COMMIT = $(RELEASE_4_1_COMMIT)
RESET_FAULTS_OLD_DIR    = $(RESET_FAULTS_DIR)/release_4_1

# Error line that each case must print on the release 4.1 RTL
RESET_FAULTS_CLOSE_ERROR          = ^ERROR [0-9]*: [a-z0-9_]*: round [0-9]*, .*: no ALIGN of the core reset close after stream byte
RESET_FAULTS_ERROR_f1_drained     = ^ERROR [0-9]*: f1_drained: restart after the core reset: no bundle after stream byte .* expected ALIGN SYNC for R =
RESET_FAULTS_ERROR_f1_atb_late    = ^ERROR [0-9]*: f1_atb_late: restart after the second core reset: first bundle .* is ALIGN OVERFLOW SYNC .* expected ALIGN SYNC
RESET_FAULTS_ERROR_f1_trace_off   = ^ERROR [0-9]*: f1_trace_off: restart after the core reset: first bundle .* is ALIGN OVERFLOW SYNC .* expected ALIGN SYNC
RESET_FAULTS_ERROR_f1_filtered    = ^ERROR [0-9]*: f1_filtered: OVERFLOWED read 1 at read [0-9]* after the release of the core reset, every bundle filtered
RESET_FAULTS_ERROR_f2_flush_3     = $(RESET_FAULTS_CLOSE_ERROR)
RESET_FAULTS_ERROR_f2_flush_7     = $(RESET_FAULTS_CLOSE_ERROR)
RESET_FAULTS_ERROR_f2_timeout_3   = $(RESET_FAULTS_CLOSE_ERROR)
RESET_FAULTS_ERROR_f2_timeout_7   = $(RESET_FAULTS_CLOSE_ERROR)
RESET_FAULTS_ERROR_f3_syncreq     = ^ERROR [0-9]*: f3_syncreq: .*: no SYNC on R = [0-9]*, the first emitted bundle at or after A + 2
RESET_FAULTS_ERROR_f4_align_hold  = ^ERROR [0-9]*: f4_align_hold: .* held edges: first restart after the ATB release is ALIGN SYNC .* expected ALIGN OVERFLOW SYNC
RESET_FAULTS_ERROR_f5_atb_twice   = ^ERROR [0-9]*: f5_atb_twice: STATUS 0x0 after the second ATB reset with the restart owed
RESET_FAULTS_ERROR_f5_full_filtered = ^ERROR [0-9]*: f5_full_filtered: OVERFLOWED read 0 after an ATB reset discarded a full FIFO
RESET_FAULTS_ERROR_f6_clear_ahb   = ^ERROR [0-9]*: f6_clear_ahb: .* first sampled low at H0 + 1: STATUS 0x2 after the AHB reset

# $(call reset_faults_sim,LABEL,SOURCES,EXTRA,OUT) runs every case file at
# every seed on SOURCES, RESET_FAULTS_JOBS at a time, into OUT/NAME_sSEED.log
# with the exit status beside each log
define reset_faults_sim
	@test -n "$(RESET_FAULTS_CASES)" || { echo "$(1): FAIL: no case file tests/cases/reset_faults_*.f"; exit 1; }
	@rm -rf $(4) && mkdir -p $(4)
	@echo "$(1): $(words $(RESET_FAULTS_CASES)) cases at seeds $(RESET_FAULTS_SEEDS), $(DESIGN) at $(BENCH_PERIOD) ns, logs in $(4)"
	@start=$$(date +%s); count=0; \
	for case in $(RESET_FAULTS_CASES); do \
	    name=$$(basename $$case .f | sed 's/^reset_faults_//'); \
	    for seed in $(RESET_FAULTS_SEEDS); do \
	        { timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) $(2) -f $(RESET_FAULTS_TB_LIST) --top $(RESET_FAULTS_TOP) \
	              --timescale 1ns/1ps $(3) --seed $$seed $(RESET_FAULTS_THREADS) -f $$case +seed=$$seed \
	              +period_ns=$(BENCH_PERIOD) > $(4)/$${name}_s$$seed.log 2>&1; \
	          echo $$? > $(4)/$${name}_s$$seed.status; } & \
	        count=$$((count + 1)); \
	        if [ $$((count % $(RESET_FAULTS_JOBS))) -eq 0 ]; then wait; fi; \
	    done; \
	done; \
	wait; \
	echo "$(1): wall $$(( $$(date +%s) - start )) s"
endef

# $(call reset_faults_judge,LABEL,OUT) prints one line a run and the count,
# and fails unless every run started, exits 0 and ends in CASE PASS and
# BENCH PASS
define reset_faults_judge
	@passed=0; failed=0; \
	for case in $(RESET_FAULTS_CASES); do \
	    name=$$(basename $$case .f | sed 's/^reset_faults_//'); \
	    label=$$(sed -n 's/^+case=//p' $$case); \
	    for seed in $(RESET_FAULTS_SEEDS); do \
	        log=$(2)/$${name}_s$$seed.log; status=$$(cat $(2)/$${name}_s$$seed.status 2>/dev/null || echo none); \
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
	        elif grep -q "^CASE $$name: PASS" $$log && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	            result="PASS: $$(sed -n "s/^CASE $$name: PASS: //p" $$log | cut -c1-300)"; \
	        elif grep -q "^CASE $$name: FAIL" $$log; then \
	            result="FAIL: $$(sed -n "s/^CASE $$name: FAIL: //p" $$log | cut -c1-300)"; \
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
# RTL and netlist
# ----------------------------------------------------------------------------
reset_faults_test:
	$(call check_inputs,reset_faults_test,$(RESET_FAULTS_RTL_LIST) $(RESET_FAULTS_TB_LIST) $(ICG_MODEL) $(RESET_FAULTS_CASES))
	$(call reset_faults_sim,reset_faults_test,-f $(RESET_FAULTS_RTL_LIST) $(ICG_MODEL),,$(RESET_FAULTS_DIR)/rtl)
	$(call reset_faults_judge,reset_faults_test,$(RESET_FAULTS_DIR)/rtl)

# The netlist runs from X with the cell models and the models of the clock
# gate and the SRAM, with the scan inputs tied low by the bench
reset_faults_gates: $(SCAN_CELLS)
	$(call check_inputs,reset_faults_gates,$(RESET_FAULTS_NETLIST) $(RESET_FAULTS_TB_LIST) $(ICG_MODEL) rtl/te_pkg.sv)
	@grep -q "^module $(TOP)\b" $(RESET_FAULTS_NETLIST) \
	    || { echo "reset_faults_gates: FAIL: $(RESET_FAULTS_NETLIST) has no module $(TOP)"; exit 1; }
	@echo "reset_faults_gates: $(RESET_FAULTS_NETLIST)"
	$(call reset_faults_sim,reset_faults_gates,rtl/te_pkg.sv $(SCAN_CELLS) $(ICG_MODEL) $(RESET_FAULTS_NETLIST),-nospecify,$(RESET_FAULTS_DIR)/gates)
	$(call reset_faults_judge,reset_faults_gates,$(RESET_FAULTS_DIR)/gates)

# ----------------------------------------------------------------------------
# Release 4.1
# ----------------------------------------------------------------------------
# The rtl folder of the release commit is unpacked into the build folder and
# its file list pointed there. Every run must fail there with its case's
# error line, BENCH FAIL at the end, and no set-up error or watchdog ahead
# of that line. A run that passes is named, and fails the rule.
reset_faults_fail_once:
	$(call check_inputs,reset_faults_fail_once,$(RESET_FAULTS_TB_LIST) $(ICG_MODEL) $(RESET_FAULTS_CASES))
	@rm -rf $(RESET_FAULTS_OLD_DIR) && mkdir -p $(RESET_FAULTS_OLD_DIR)
	@git archive $(RESET_FAULTS_OLD_COMMIT) rtl | tar -x -C $(RESET_FAULTS_OLD_DIR) \
	    || { echo "reset_faults_fail_once: FAIL: cannot unpack rtl of $(RESET_FAULTS_OLD_COMMIT)"; exit 1; }
	@sed -e 's|^rtl/|$(RESET_FAULTS_OLD_DIR)/rtl/|' $(RESET_FAULTS_OLD_DIR)/$(RTL_LIST) > $(RESET_FAULTS_OLD_DIR)/files.f
	@for file in $$(sed -e 's|//.*||' -e '/^+incdir+/d' $(RESET_FAULTS_OLD_DIR)/files.f); do \
	    test -r $$file || { echo "reset_faults_fail_once: FAIL: cannot read $$file"; exit 1; }; \
	done
	@if grep -v "^$(RESET_FAULTS_OLD_DIR)/rtl/" $(RESET_FAULTS_OLD_DIR)/files.f | grep -q .; then \
	    echo "reset_faults_fail_once: FAIL: $(RESET_FAULTS_OLD_DIR)/files.f names files outside the release"; exit 1; fi
	@echo "reset_faults_fail_once: rtl of $(RESET_FAULTS_OLD_COMMIT) in $(RESET_FAULTS_OLD_DIR)"
	$(call reset_faults_sim,reset_faults_fail_once,-f $(RESET_FAULTS_OLD_DIR)/files.f $(ICG_MODEL),,$(RESET_FAULTS_OLD_DIR)/logs)
	@failed=0; runs=0; \
	$(foreach label,$(RESET_FAULTS_LABELS),printf '%s\n' '$(RESET_FAULTS_ERROR_$(label))' > $(RESET_FAULTS_OLD_DIR)/$(label).reason;) \
	for name in $(RESET_FAULTS_LABELS); do \
	    reason=$$(cat $(RESET_FAULTS_OLD_DIR)/$$name.reason); \
	    for seed in $(RESET_FAULTS_SEEDS); do \
	        runs=$$((runs + 1)); \
	        log=$(RESET_FAULTS_OLD_DIR)/logs/$${name}_s$$seed.log; \
	        status=$$(cat $(RESET_FAULTS_OLD_DIR)/logs/$${name}_s$$seed.status 2>/dev/null || echo none); \
	        if [ -z "$$reason" ]; then \
	            result="FAIL: no error line set for the case"; \
	        elif [ ! -r $$log ]; then \
	            result="FAIL: no log"; \
	        elif [ "$$status" = 124 ] || [ "$$status" = none ] || [ "$$status" -gt 128 ]; then \
	            result="FAIL: exit $$status"; \
	        elif ! grep -q "^run reset_faults $$name seed $$seed " $$log; then \
	            result="FAIL: did not start, $$(tail -1 $$log | cut -c1-200)"; \
	        elif [ -n "$$(grep -m 1 "^ERROR [0-9]*: [a-z0-9_]*: setup:\|^ERROR watchdog\|$$reason" $$log | grep -v "$$reason")" ]; then \
	            result="FAIL: set-up error ahead of its error line, $$(grep -m 1 'setup:\|watchdog' $$log | cut -c1-200)"; \
	        elif grep -q "^CASE $$name: PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
	            result="FAIL: passed on the RTL of $(RESET_FAULTS_OLD_COMMIT)"; \
	        elif ! grep -q "$$reason" $$log; then \
	            result="FAIL: failed without its error line, $$(sed -n "s/^CASE $$name: FAIL: //p" $$log | cut -c1-200)"; \
	        else \
	            result="failed as it must: $$(grep -m 1 "$$reason" $$log | cut -c1-250)"; \
	        fi; \
	        echo "reset_faults_fail_once: $$name seed $$seed: $$result"; \
	        case "$$result" in FAIL*) failed=$$((failed + 1));; esac; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset_faults_fail_once: FAIL: $$failed of $$runs runs"; exit 1; fi; \
	echo "reset_faults_fail_once: PASS: all $$runs runs failed on release 4.1 with their error lines"

# ----------------------------------------------------------------------------
# Reset order run of the top-level bench
# ----------------------------------------------------------------------------
# The bench's reset_order run is not among the twelve runs of the design
# description, so it runs here on the RTL, and on the release 4.1 RTL, which
# keeps the owed restart across a core reset and must fail it.
RESET_ORDER_DIR = build/reset_order/$(DESIGN)
RESET_ORDER_OLD_ERROR = ^ERROR.*OVERFLOW without a cause after a core reset

# $(call reset_order_run,LABEL,SOURCES) runs +test=reset_order into
# RESET_ORDER_DIR/LABEL.log and leaves the exit status in status
define reset_order_run
	mkdir -p $(RESET_ORDER_DIR); \
	log=$(RESET_ORDER_DIR)/$(1).log; \
	echo "$(1): +test=reset_order +seed=1 on $(DESIGN), log $$log"; \
	timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) $(2) -f tb/files.f $(ICG_MODEL) \
	    --top joigny_te_tb --timescale 1ns/1ps --seed 1 $(RESET_FAULTS_THREADS) \
	    +test=reset_order +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	if ! grep -q "^run reset_order seed" $$log; then \
	    tail -5 $$log; echo "$(1): FAIL: the run did not start"; exit 1; fi
endef

.PHONY: reset_order_test reset_order_fail_once
reset_order_test:
	$(call check_inputs,reset_order_test,$(RTL_LIST) $(RTL) tb/files.f $(ICG_MODEL))
	@$(call reset_order_run,reset_order_test,-f $(RTL_LIST)); \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $$log || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	    grep -m 5 "^ERROR" $$log; tail -3 $$log; echo "reset_order_test: FAIL: exit $$status, no BENCH PASS at the end"; exit 1; fi; \
	echo "reset_order_test: PASS: BENCH PASS"

reset_order_fail_once:
	@rm -rf $(RESET_ORDER_DIR)/release_4_1 && mkdir -p $(RESET_ORDER_DIR)/release_4_1
	@git archive $(RESET_FAULTS_OLD_COMMIT) rtl | tar -x -C $(RESET_ORDER_DIR)/release_4_1 \
	    || { echo "reset_order_fail_once: FAIL: cannot unpack rtl of $(RESET_FAULTS_OLD_COMMIT)"; exit 1; }
	@sed -e 's|^rtl/|$(RESET_ORDER_DIR)/release_4_1/rtl/|' $(RESET_ORDER_DIR)/release_4_1/$(RTL_LIST) \
	    > $(RESET_ORDER_DIR)/release_4_1/files.f
	@$(call reset_order_run,reset_order_fail_once,-f $(RESET_ORDER_DIR)/release_4_1/files.f); \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "reset_order_fail_once: FAIL: passed on the RTL of $(RESET_FAULTS_OLD_COMMIT)"; exit 1; fi; \
	if ! grep -q "$(RESET_ORDER_OLD_ERROR)" $$log; then \
	    grep -m 5 "^ERROR" $$log; echo "reset_order_fail_once: FAIL: failed for another reason"; exit 1; fi; \
	echo "reset_order_fail_once: PASS: $$(grep -c '$(RESET_ORDER_OLD_ERROR)' $$log) errors on the RTL of $(RESET_FAULTS_OLD_COMMIT), first:"; \
	grep -m 1 "$(RESET_ORDER_OLD_ERROR)" $$log | cut -c1-200
