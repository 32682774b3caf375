# ============================================================================
# lite_tests.mk : Directed cases of the joigny_te_lite derivative
# ============================================================================

.PHONY: lite_tests lite_gates lite_tests_fail_once

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The cases hold only at the derivative's sizes, so every run takes the
# defines and the core_clk period of its design file, whatever DESIGN is.
LITE_DESIGN_FILE = designs/joigny_te_lite.json
LITE_DEFINES     = $(addprefix -D,$(shell python3 scripts/level_settings.py $(LITE_DESIGN_FILE) defines))
LITE_PERIOD      = $(shell python3 scripts/level_settings.py $(LITE_DESIGN_FILE) period)
LITE_DIR         = build/lite_tests
LITE_TB_LIST     = tests/lite/files.f
LITE_TOP         = joigny_te_lite_tb
LITE_CASES       = $(sort $(wildcard tests/cases/lite_*.f))
LITE_NETLIST    ?= build/joigny_te_lite/6_final.v

# $(call lite_runs,LABEL,SOURCES,EXTRA) runs every case on SOURCES, one
# thread each and all at once, and fails unless each starts, ends in its
# CASE PASS lines and BENCH PASS, and exits 0
define lite_runs
	@test -n "$(LITE_CASES)" || { echo "$(1): FAIL: no case file tests/cases/lite_*.f"; exit 1; }
	@test "$(LITE_DEFINES)" = "-DTE_ADDR_COMPARATORS=4 -DTE_FIFO_WORDS=512" -a "$(LITE_PERIOD)" = "0.625" \
	    || { echo "$(1): FAIL: $(LITE_DESIGN_FILE) gives '$(LITE_DEFINES)' and $(LITE_PERIOD) ns"; exit 1; }
	@rm -rf $(LITE_DIR)/$(1) && mkdir -p $(LITE_DIR)/$(1)
	@echo "$(1): $(words $(LITE_CASES)) cases with $(LITE_DEFINES) at $(LITE_PERIOD) ns, logs in $(LITE_DIR)/$(1)"
	@start=$$(date +%s); \
	for case in $(LITE_CASES); do \
	    name=$$(basename $$case .f); \
	    { timeout $(CHECKS_TIMEOUT) $(SIM) sim $(LITE_DEFINES) $(2) -f $(LITE_TB_LIST) --top $(LITE_TOP) \
	          --timescale 1ns/1ps $(3) --seed 1 --threads 1 -f $$case +seed=1 +period_ns=$(LITE_PERIOD) \
	          > $(LITE_DIR)/$(1)/$$name.log 2>&1; \
	      echo $$? > $(LITE_DIR)/$(1)/$$name.status; } & \
	done; \
	wait; failed=0; \
	for case in $(LITE_CASES); do \
	    name=$$(basename $$case .f); log=$(LITE_DIR)/$(1)/$$name.log; \
	    status=$$(cat $(LITE_DIR)/$(1)/$$name.status 2>/dev/null || echo none); \
	    label=$$(sed -n 's/^+case=//p' $$case); \
	    if [ -z "$$label" ]; then echo "$(1): FAIL: $$case names no +case="; failed=$$((failed + 1)); continue; fi; \
	    grep -h "^CASE \|^ERROR" $$log | cut -c1-400; \
	    if [ "$$status" = 124 ]; then \
	        echo "$(1): FAIL: $$name time-out after $(CHECKS_TIMEOUT) s"; failed=$$((failed + 1)); \
	    elif [ "$$status" != 0 ]; then \
	        tail -3 $$log; echo "$(1): FAIL: $$name exit $$status"; failed=$$((failed + 1)); \
	    elif ! grep -q "^run lite $$label seed" $$log; then \
	        tail -3 $$log; echo "$(1): FAIL: $$name did not start"; failed=$$((failed + 1)); \
	    elif ! grep -q "^CASE $$label: PASS" $$log || ! grep -q "^CASE stream: PASS" $$log \
	        || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	        echo "$(1): FAIL: $$name, no CASE PASS or BENCH PASS, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(1): wall $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 || { echo "$(1): FAIL: $$failed of $(words $(LITE_CASES)) cases"; exit 1; }
	@echo "$(1): PASS: $(words $(LITE_CASES)) cases, CASE PASS and BENCH PASS in each"
endef

# ----------------------------------------------------------------------------
# RTL and netlist
# ----------------------------------------------------------------------------
lite_tests:
	$(call check_inputs,lite_tests,$(RTL_LIST) $(RTL) $(LITE_TB_LIST) $(ICG_MODEL) $(LITE_DESIGN_FILE))
	$(call lite_runs,lite_tests,-f $(RTL_LIST) $(ICG_MODEL))

# The netlist runs from X with the cell models and the models of the clock
# gate and the SRAM, with the scan inputs tied low by the bench
lite_gates: $(SCAN_CELLS)
	$(call check_inputs,lite_gates,$(LITE_NETLIST) $(LITE_TB_LIST) $(ICG_MODEL) rtl/te_pkg.sv $(LITE_DESIGN_FILE))
	@echo "lite_gates: $(LITE_NETLIST)"
	$(call lite_runs,lite_gates,rtl/te_pkg.sv $(SCAN_CELLS) $(ICG_MODEL) $(LITE_NETLIST),-nospecify)

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
# One copy a case, each with one changed line, and the error line that the
# case must print on it:
#   wrap         the next row of a write held at row 127, so a write from
#                word 511 into word 0 puts word 0 in row 127 of bank 0
#   full         the empty test of the read side without the wrap bit, so a
#                full FIFO reads as empty
#   comparators  comparator writes decoded on two index bits, so comparators
#                4 to 15 alias 0 to 3
LITE_FAULT_DIR = $(LITE_DIR)/fault

LITE_FAULT_wrap_FILE  = rtl/te_packer.sv
LITE_FAULT_wrap_OLD   = assign next_row   = first_row + ROW_BITS'(1);
LITE_FAULT_wrap_NEW   = assign next_row   = (first_row == '1) ? first_row : first_row + ROW_BITS'(1);
LITE_FAULT_wrap_ERROR = ^ERROR [0-9]*: wrap: stream byte

LITE_FAULT_full_FILE  = rtl/te_fifo.sv
LITE_FAULT_full_OLD   = assign words_ready = complete_words != read_pointer;
LITE_FAULT_full_NEW   = assign words_ready = complete_words[WORD_POINTER-2:0] != read_pointer[WORD_POINTER-2:0];
LITE_FAULT_full_ERROR = ^ERROR [0-9]*: full: [0-9]* bytes received

LITE_FAULT_comparators_FILE  = rtl/te_regs.sv
LITE_FAULT_comparators_OLD   = comparator_index == 4'(index);
LITE_FAULT_comparators_NEW   = comparator_index[1:0] == 2'(index);
LITE_FAULT_comparators_ERROR = ^ERROR [0-9]*: comparator [0-9]* register .* after the writes to comparators

LITE_FAULT_CASES = wrap full comparators

# Each case runs on its copy and passes here only when it fails with its
# own error line, BENCH FAIL at the end, and no error of its set-up
lite_tests_fail_once:
	$(call check_inputs,lite_tests_fail_once,$(RTL_LIST) $(RTL) $(LITE_TB_LIST) $(ICG_MODEL) scripts/rtl_fault.py)
	@rm -rf $(LITE_FAULT_DIR) && mkdir -p $(LITE_FAULT_DIR)
	@failed=0; start=$$(date +%s); \
	for label in $(LITE_FAULT_CASES); do \
	    case=tests/cases/lite_$$label.f; log=$(LITE_FAULT_DIR)/$$label/$$label.log; \
	    test -r $$case || { echo "lite_tests_fail_once: FAIL: cannot read $$case"; failed=$$((failed + 1)); continue; }; \
	    case $$label in \
	        wrap)        file=$(LITE_FAULT_wrap_FILE); old="$(LITE_FAULT_wrap_OLD)"; new="$(LITE_FAULT_wrap_NEW)"; \
	                     reason="$(LITE_FAULT_wrap_ERROR)";; \
	        full)        file=$(LITE_FAULT_full_FILE); old="$(LITE_FAULT_full_OLD)"; new="$(LITE_FAULT_full_NEW)"; \
	                     reason="$(LITE_FAULT_full_ERROR)";; \
	        comparators) file=$(LITE_FAULT_comparators_FILE); old="$(LITE_FAULT_comparators_OLD)"; \
	                     new="$(LITE_FAULT_comparators_NEW)"; reason="$(LITE_FAULT_comparators_ERROR)";; \
	    esac; \
	    python3 scripts/rtl_fault.py $$file "$$old" "$$new" $(LITE_FAULT_DIR)/$$label/$$(basename $$file) \
	        --list $(RTL_LIST) --list-out $(LITE_FAULT_DIR)/$$label/files.f \
	        || { echo "lite_tests_fail_once: FAIL: no faulty copy for $$label"; failed=$$((failed + 1)); continue; }; \
	    timeout $(CHECKS_TIMEOUT) $(SIM) sim $(LITE_DEFINES) -f $(LITE_FAULT_DIR)/$$label/files.f $(ICG_MODEL) \
	        -f $(LITE_TB_LIST) --top $(LITE_TOP) --timescale 1ns/1ps --seed 1 --threads 1 -f $$case \
	        +seed=1 +period_ns=$(LITE_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    grep -h -m 1 "$$reason" $$log | cut -c1-300; \
	    if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then \
	        echo "lite_tests_fail_once: FAIL: $$label exit $$status, see $$log"; failed=$$((failed + 1)); \
	    elif ! grep -q "^run lite $$label seed" $$log; then \
	        tail -3 $$log; echo "lite_tests_fail_once: FAIL: $$label did not start"; failed=$$((failed + 1)); \
	    elif grep -q "^ERROR [0-9]*: setup:\|^ERROR [0-9]*: bench:\|^ERROR watchdog" $$log; then \
	        grep -m 3 "^ERROR [0-9]*: setup:\|^ERROR [0-9]*: bench:\|^ERROR watchdog" $$log; \
	        echo "lite_tests_fail_once: FAIL: $$label failed in its own set-up, see $$log"; failed=$$((failed + 1)); \
	    elif ! grep -q "^CASE $$label: FAIL" $$log || ! grep -q "$$reason" $$log \
	        || ! grep -q "^BENCH FAIL" $$log; then \
	        echo "lite_tests_fail_once: FAIL: $$label did not fail on its faulty copy as expected, see $$log"; \
	        failed=$$((failed + 1)); \
	    else \
	        echo "lite_tests_fail_once: $$label failed on its faulty copy, as it must"; \
	    fi; \
	done; \
	echo "lite_tests_fail_once: wall $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 || exit 1
	@echo "lite_tests_fail_once: PASS: $(words $(LITE_FAULT_CASES)) cases fail on their faulty copies"
