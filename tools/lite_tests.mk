# ============================================================================
# lite_tests.mk : Directed cases of the joigny_te_lite derivative
# ============================================================================

.PHONY: lite_tests lite_gates lite_tests_fail_once

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The cases hold only at the derivative's sizes, so every run takes the
# defines, the top and the core_clk period of its design file, whatever
# DESIGN is. The names are kept apart from LITE_DEFINES in tools.mk, which
# holds the same defines without -D for the census.
LITE_DESIGN_FILE  = designs/joigny_te_lite.json
LITE_TEST_DEFINES = $(addprefix -D,$(shell python3 scripts/level_settings.py $(LITE_DESIGN_FILE) defines))
LITE_TEST_TOP     = $(shell python3 scripts/level_settings.py $(LITE_DESIGN_FILE) top)
LITE_PERIOD       = $(shell python3 scripts/level_settings.py $(LITE_DESIGN_FILE) period)
LITE_SETTINGS     = -DTE_ADDR_COMPARATORS=4 -DTE_FIFO_WORDS=512 -DTE_LITE=1
LITE_DIR          = build/lite_tests
LITE_TB_LIST      = tests/lite/files.f
LITE_TOP          = joigny_te_lite_tb
LITE_CASES        = $(sort $(wildcard tests/cases/lite_*.f))
LITE_NETLIST     ?= build/joigny_te_lite/6_final.v

# Each run takes one simulation thread and one build thread, so two runs at
# a time keep within four threads
LITE_THREADS      = --threads 1 --build-threads 1
LITE_JOBS         = 2

# $(call lite_settings,LABEL) stops unless the design file gives exactly the
# sizing defines, the top name and the period of the derivative
define lite_settings
	@test "$(sort $(LITE_TEST_DEFINES))" = "$(sort $(LITE_SETTINGS))" -a "$(LITE_TEST_TOP)" = joigny_te_lite \
	    -a "$(LITE_PERIOD)" = "0.625" \
	    || { echo "$(1): FAIL: $(LITE_DESIGN_FILE) gives '$(LITE_TEST_DEFINES)', top $(LITE_TEST_TOP) and $(LITE_PERIOD) ns"; exit 1; }
endef

# $(call lite_runs,LABEL,SOURCES,EXTRA) runs every case file on SOURCES with
# the seed that the file names, and fails unless each starts, ends in its
# CASE PASS lines and BENCH PASS, and exits 0
define lite_runs
	@test -n "$(LITE_CASES)" || { echo "$(1): FAIL: no case file tests/cases/lite_*.f"; exit 1; }
	$(call lite_settings,$(1))
	@rm -rf $(LITE_DIR)/$(1) && mkdir -p $(LITE_DIR)/$(1)
	@echo "$(1): $(words $(LITE_CASES)) runs with $(LITE_TEST_DEFINES) at $(LITE_PERIOD) ns, $(LITE_JOBS) at a time, logs in $(LITE_DIR)/$(1)"
	@start=$$(date +%s); count=0; \
	for case in $(LITE_CASES); do \
	    name=$$(basename $$case .f); seed=$$(sed -n 's/^+seed=//p' $$case); \
	    { begin=$$(date +%s%N); \
	      timeout $(CHECKS_TIMEOUT) $(SIM) sim $(LITE_TEST_DEFINES) $(2) -f $(LITE_TB_LIST) --top $(LITE_TOP) \
	          --timescale 1ns/1ps $(3) --seed $${seed:-1} $(LITE_THREADS) -f $$case +period_ns=$(LITE_PERIOD) \
	          > $(LITE_DIR)/$(1)/$$name.log 2>&1; \
	      echo $$? > $(LITE_DIR)/$(1)/$$name.status; \
	      echo $$(( ($$(date +%s%N) - begin) / 1000000 )) > $(LITE_DIR)/$(1)/$$name.ms; } & \
	    count=$$((count + 1)); \
	    if [ $$((count % $(LITE_JOBS))) -eq 0 ]; then wait; fi; \
	done; \
	wait; failed=0; \
	for case in $(LITE_CASES); do \
	    name=$$(basename $$case .f); log=$(LITE_DIR)/$(1)/$$name.log; \
	    status=$$(cat $(LITE_DIR)/$(1)/$$name.status 2>/dev/null || echo none); \
	    label=$$(sed -n 's/^+case=//p' $$case); seed=$$(sed -n 's/^+seed=//p' $$case); \
	    if [ -z "$$label" ] || [ -z "$$seed" ]; then \
	        echo "$(1): FAIL: $$case names no +case= or no +seed="; failed=$$((failed + 1)); continue; fi; \
	    echo "$(1): $$name, $$(cat $(LITE_DIR)/$(1)/$$name.ms) ms"; \
	    grep -h "^CASE \|^ERROR" $$log | cut -c1-400; \
	    if [ "$$status" = 124 ]; then \
	        echo "$(1): FAIL: $$name time-out after $(CHECKS_TIMEOUT) s"; failed=$$((failed + 1)); \
	    elif [ "$$status" != 0 ]; then \
	        tail -3 $$log; echo "$(1): FAIL: $$name exit $$status"; failed=$$((failed + 1)); \
	    elif ! grep -q "^run lite $$label seed $$seed " $$log; then \
	        tail -3 $$log; echo "$(1): FAIL: $$name did not start"; failed=$$((failed + 1)); \
	    elif ! grep -q "^CASE $$label: PASS" $$log || ! grep -q "^CASE stream: PASS" $$log \
	        || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	        echo "$(1): FAIL: $$name, no CASE PASS or BENCH PASS, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(1): wall $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 || { echo "$(1): FAIL: $$failed of $(words $(LITE_CASES)) runs"; exit 1; }
	@echo "$(1): PASS: $(words $(LITE_CASES)) runs, CASE PASS and BENCH PASS in each"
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
	@grep -q "^module joigny_te_lite\b" $(LITE_NETLIST) \
	    || { echo "lite_gates: FAIL: $(LITE_NETLIST) has no module joigny_te_lite"; exit 1; }
	@echo "lite_gates: $(LITE_NETLIST)"
	$(call lite_runs,lite_gates,rtl/te_pkg.sv $(SCAN_CELLS) $(ICG_MODEL) $(LITE_NETLIST),-nospecify)

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
# One copy a fault, each with one changed line, the case files whose runs
# must all fail on it and the error line that each must print:
#   wrap              the next row of a write held at row 127, so a write
#                     from word 511 into word 0 puts word 0 in row 127 of
#                     bank 0
#   full              the empty test of the read side without the wrap bit,
#                     so a full FIFO reads as empty
#   comparators       comparator writes decoded on two index bits, so
#                     comparators 4 to 15 alias 0 to 3
#   comparator_range  the high bound of comparator n taken from comparator
#                     n / 2, so comparators 1 to 3 trace the wrong lanes
#                     while their registers read back right
#   atb_read_pointer  the read pointer kept in an ATB reset alone, so the
#                     unread and abandoned words leave after it and the
#                     FIFO has less room than when empty
#   core_reset_close  no ALIGN and PAD written at a core reset
LITE_FAULT_DIR = $(LITE_DIR)/fault

LITE_FAULT_wrap_RUNS  = lite_wrap_s*.f
LITE_FAULT_wrap_FILE  = rtl/te_packer.sv
LITE_FAULT_wrap_OLD   = assign next_row   = first_row + ROW_BITS'(1);
LITE_FAULT_wrap_NEW   = assign next_row   = (first_row == '1) ? first_row : first_row + ROW_BITS'(1);
LITE_FAULT_wrap_ERROR = ^ERROR [0-9]*: wrap: stream byte

LITE_FAULT_full_RUNS  = lite_full_s*.f
LITE_FAULT_full_FILE  = rtl/te_fifo.sv
LITE_FAULT_full_OLD   = assign words_ready = complete_words != read_pointer;
LITE_FAULT_full_NEW   = assign words_ready = complete_words[WORD_POINTER-2:0] != read_pointer[WORD_POINTER-2:0];
LITE_FAULT_full_ERROR = ^ERROR [0-9]*: full: [0-9]* bytes received

LITE_FAULT_comparators_RUNS  = lite_comparators_s*.f
LITE_FAULT_comparators_FILE  = rtl/te_regs.sv
LITE_FAULT_comparators_OLD   = comparator_index == 4'(index);
LITE_FAULT_comparators_NEW   = comparator_index[1:0] == 2'(index);
LITE_FAULT_comparators_ERROR = ^ERROR [0-9]*: comparator [0-9]* register .* after the writes to comparators

LITE_FAULT_comparator_range_RUNS  = lite_comparators_s*.f
LITE_FAULT_comparator_range_FILE  = rtl/te_filter.sv
LITE_FAULT_comparator_range_OLD   = .high     (configuration.cmp_high[index]),
LITE_FAULT_comparator_range_NEW   = .high     (configuration.cmp_high[index / 2]),
LITE_FAULT_comparator_range_ERROR = ^ERROR [0-9]*: lanes comparator [1-3] [a-z]*: stream byte

LITE_FAULT_atb_read_pointer_RUNS  = lite_*_s3.f
LITE_FAULT_atb_read_pointer_FILE  = rtl/te_fifo.sv
LITE_FAULT_atb_read_pointer_OLD   = if (!atb_rst_n || pointer_clear_atb) begin
LITE_FAULT_atb_read_pointer_NEW   = if (pointer_clear_atb) begin
LITE_FAULT_atb_read_pointer_ERROR = ^ERROR [0-9]*: \(ATB reset: [0-9]* bytes received\|full: quick fill\|wrap: stream byte 0,\)

LITE_FAULT_core_reset_close_RUNS  = lite_*_s2.f
LITE_FAULT_core_reset_close_FILE  = rtl/te_packer.sv
LITE_FAULT_core_reset_close_OLD   = assign align_close = reset_first && !read_reset && align_room;
LITE_FAULT_core_reset_close_NEW   = assign align_close = 1'b0;
LITE_FAULT_core_reset_close_ERROR = ^ERROR [0-9]*: core reset: 0 bytes written

LITE_FAULTS     = wrap full comparators comparator_range atb_read_pointer core_reset_close
LITE_FAULT_RUNS = $(foreach fault,$(LITE_FAULTS),$(addprefix $(fault):,$(notdir \
                    $(sort $(wildcard tests/cases/$(LITE_FAULT_$(fault)_RUNS))))))

# Every run of a fault runs on its copy and passes here only when it
# fails with the fault's error line, BENCH FAIL at the end, and no error of
# its set-up ahead of that line. A set-up check after it may fail, since
# the fault changes what the rest of the case sees.
lite_tests_fail_once:
	$(call check_inputs,lite_tests_fail_once,$(RTL_LIST) $(RTL) $(LITE_TB_LIST) $(ICG_MODEL) scripts/rtl_fault.py)
	$(call lite_settings,lite_tests_fail_once)
	@rm -rf $(LITE_FAULT_DIR) && mkdir -p $(LITE_FAULT_DIR)
	@failed=0; \
	$(foreach fault,$(LITE_FAULTS), \
	    mkdir -p $(LITE_FAULT_DIR)/$(fault); \
	    python3 scripts/rtl_fault.py $(LITE_FAULT_$(fault)_FILE) "$(LITE_FAULT_$(fault)_OLD)" \
	        "$(LITE_FAULT_$(fault)_NEW)" $(LITE_FAULT_DIR)/$(fault)/$(notdir $(LITE_FAULT_$(fault)_FILE)) \
	        --list $(RTL_LIST) --list-out $(LITE_FAULT_DIR)/$(fault)/files.f \
	        || { echo "lite_tests_fail_once: FAIL: no faulty copy for $(fault)"; failed=$$((failed + 1)); }; \
	    printf '%s\n' '$(LITE_FAULT_$(fault)_ERROR)' > $(LITE_FAULT_DIR)/$(fault)/reason;) \
	test $$failed -eq 0
	@echo "lite_tests_fail_once: $(words $(LITE_FAULT_RUNS)) runs on $(words $(LITE_FAULTS)) faulty copies, $(LITE_JOBS) at a time"
	@start=$$(date +%s); count=0; \
	for run in $(LITE_FAULT_RUNS); do \
	    fault=$${run%%:*}; case=tests/cases/$${run#*:}; name=$$(basename $$case .f); \
	    seed=$$(sed -n 's/^+seed=//p' $$case); \
	    { begin=$$(date +%s%N); \
	      timeout $(CHECKS_TIMEOUT) $(SIM) sim $(LITE_TEST_DEFINES) -f $(LITE_FAULT_DIR)/$$fault/files.f $(ICG_MODEL) \
	          -f $(LITE_TB_LIST) --top $(LITE_TOP) --timescale 1ns/1ps --seed $${seed:-1} $(LITE_THREADS) -f $$case \
	          +period_ns=$(LITE_PERIOD) > $(LITE_FAULT_DIR)/$$fault/$$name.log 2>&1; \
	      echo $$? > $(LITE_FAULT_DIR)/$$fault/$$name.status; \
	      echo $$(( ($$(date +%s%N) - begin) / 1000000 )) > $(LITE_FAULT_DIR)/$$fault/$$name.ms; } & \
	    count=$$((count + 1)); \
	    if [ $$((count % $(LITE_JOBS))) -eq 0 ]; then wait; fi; \
	done; \
	wait; failed=0; \
	for run in $(LITE_FAULT_RUNS); do \
	    fault=$${run%%:*}; case=tests/cases/$${run#*:}; name=$$(basename $$case .f); \
	    log=$(LITE_FAULT_DIR)/$$fault/$$name.log; status=$$(cat $(LITE_FAULT_DIR)/$$fault/$$name.status); \
	    label=$$(sed -n 's/^+case=//p' $$case); seed=$$(sed -n 's/^+seed=//p' $$case); \
	    reason=$$(cat $(LITE_FAULT_DIR)/$$fault/reason); \
	    echo "lite_tests_fail_once: $$fault on $$name, $$(cat $(LITE_FAULT_DIR)/$$fault/$$name.ms) ms"; \
	    grep -h -m 1 "$$reason" $$log | cut -c1-300; \
	    if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then \
	        echo "lite_tests_fail_once: FAIL: $$fault on $$name exit $$status, see $$log"; failed=$$((failed + 1)); \
	    elif ! grep -q "^run lite $$label seed $$seed " $$log; then \
	        tail -3 $$log; echo "lite_tests_fail_once: FAIL: $$fault on $$name did not start"; failed=$$((failed + 1)); \
	    elif grep -q "^ERROR [0-9]*: bench:\|^ERROR watchdog" $$log \
	        || [ -n "$$(grep -m 1 "^ERROR [0-9]*: setup:\|$$reason" $$log | grep -v "$$reason")" ]; then \
	        grep -m 3 "^ERROR [0-9]*: setup:\|^ERROR [0-9]*: bench:\|^ERROR watchdog" $$log; \
	        echo "lite_tests_fail_once: FAIL: $$fault on $$name failed in its own set-up, see $$log"; \
	        failed=$$((failed + 1)); \
	    elif ! grep -q "^CASE $$label: FAIL" $$log || ! grep -q "$$reason" $$log \
	        || ! grep -q "^BENCH FAIL" $$log; then \
	        echo "lite_tests_fail_once: FAIL: $$fault on $$name did not fail as expected, see $$log"; \
	        failed=$$((failed + 1)); \
	    else \
	        echo "lite_tests_fail_once: $$fault on $$name failed, as it must"; \
	    fi; \
	done; \
	echo "lite_tests_fail_once: wall $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 || { echo "lite_tests_fail_once: FAIL: $$failed of $(words $(LITE_FAULT_RUNS)) runs"; exit 1; }
	@echo "lite_tests_fail_once: PASS: every run of $(words $(LITE_FAULTS)) faults failed on its faulty copy"
