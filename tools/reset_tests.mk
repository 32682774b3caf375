# ============================================================================
# reset_tests.mk : Core reset minimum against STATUS.OVERFLOWED
# ============================================================================

.PHONY: reset_min_test reset_min_gates reset_min_fail_once reset_min_sweep

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Every rule runs at the level of DESIGN, with its defines and core_clk
# period. The bench derives the minimum from the period.
RESET_MIN_DIR           = build/reset_min/$(DESIGN)
RESET_MIN_TB_LIST       = tests/reset_min/files.f
RESET_MIN_TOP           = joigny_te_reset_min_tb
RESET_MIN_RTL_LIST     ?= $(RTL_LIST)
RESET_MIN_NETLIST      ?= $(BUILD)/6_final.v
RESET_MIN_SEED         ?= 1
RESET_MIN_SWEEP_ROUNDS ?= 20

# Faulty copy: a third hclk stage ahead of the STATUS synchronizer of
# OVERFLOWED, so the cleared bit reaches the register one hclk cycle later
RESET_MIN_FAULT_DIR     = $(RESET_MIN_DIR)/fault
RESET_MIN_FAULT_FILE    = rtl/te_regs.sv
RESET_MIN_FAULT_ARGS    = overflowed overflowed_late --instance u_overflow_sync --stage hclk --stage-reset ahb_rst_n
RESET_MIN_FAULT_LINE    = ^ERROR .*: offset [0-9]*: OVERFLOWED read 1 at the first read after a core reset

# $(call reset_min_run,LABEL,SOURCES,EXTRA,PLUSARGS,LINES) runs the bench
# into RESET_MIN_DIR/LABEL.log, prints the log lines that start with LINES,
# and leaves the simulator's exit status in the shell variable status
define reset_min_run
	mkdir -p $(RESET_MIN_DIR); \
	log=$(RESET_MIN_DIR)/$(1).log; \
	echo "$(1): $(DESIGN) at $(BENCH_PERIOD) ns, log $$log"; \
	start=$$(date +%s); \
	timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) $(2) -f $(RESET_MIN_TB_LIST) --top $(RESET_MIN_TOP) \
	    --timescale 1ns/1ps $(3) --seed $(RESET_MIN_SEED) $(SIM_THREADS) \
	    +seed=$(RESET_MIN_SEED) +period_ns=$(BENCH_PERIOD) $(4) > $$log 2>&1; \
	status=$$?; \
	echo "$(1): wall $$(( $$(date +%s) - start )) s"; \
	grep "^run reset_min\|$(5)" $$log | cut -c1-300
endef

# $(call reset_min_judge,LABEL) passes a run that exits 0, passes every
# offset and ends in its pass line
define reset_min_judge
	$(call check_status,$(1),$$log); \
	if ! grep -q "^run reset_min seed" $$log; then \
	    tail -5 $$log; echo "$(1): FAIL: the run did not start"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q "^OFFSET [0-9]* FAIL" $$log || ! tail -1 $$log | grep -q "^RESET MIN PASS: "; then \
	    tail -3 $$log; echo "$(1): FAIL: exit $$status, no RESET MIN PASS at the end"; exit 1; fi; \
	echo "$(1): PASS: $$(tail -1 $$log | sed 's/^RESET MIN PASS: //')"
endef

# ----------------------------------------------------------------------------
# RTL and netlist
# ----------------------------------------------------------------------------
reset_min_test:
	$(call check_inputs,reset_min_test,$(RESET_MIN_RTL_LIST) $(RTL) $(RESET_MIN_TB_LIST) $(ICG_MODEL))
	@$(call reset_min_run,reset_min_test,-f $(RESET_MIN_RTL_LIST) $(ICG_MODEL),,,^OFFSET \|^ERROR); \
	$(call reset_min_judge,reset_min_test)

# The netlist runs from X with the cell models and the models of the clock
# gate and the SRAM, with the scan inputs tied low by the bench
reset_min_gates: $(SCAN_CELLS)
	$(call check_inputs,reset_min_gates,$(RESET_MIN_NETLIST) $(RESET_MIN_TB_LIST) $(ICG_MODEL) rtl/te_pkg.sv)
	@echo "reset_min_gates: $(RESET_MIN_NETLIST)"
	@$(call reset_min_run,reset_min_gates,rtl/te_pkg.sv $(SCAN_CELLS) $(ICG_MODEL) $(RESET_MIN_NETLIST),-nospecify,,^OFFSET \|^ERROR); \
	$(call reset_min_judge,reset_min_gates)

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------
# Passes only when an offset fails at its first read with OVERFLOWED 1, the
# run ends in RESET MIN FAIL, and no set-up error stands in the log
reset_min_fail_once:
	$(call check_inputs,reset_min_fail_once,$(RTL_LIST) $(RTL) $(RESET_MIN_TB_LIST) $(ICG_MODEL) scripts/rtl_fault.py)
	@rm -rf $(RESET_MIN_FAULT_DIR) && mkdir -p $(RESET_MIN_FAULT_DIR)
	@python3 scripts/rtl_fault.py $(RESET_MIN_FAULT_FILE) $(RESET_MIN_FAULT_ARGS) \
	    $(RESET_MIN_FAULT_DIR)/$(notdir $(RESET_MIN_FAULT_FILE)) --list $(RTL_LIST) --list-out $(RESET_MIN_FAULT_DIR)/files.f
	@$(call reset_min_run,reset_min_fail_once,-f $(RESET_MIN_FAULT_DIR)/files.f $(ICG_MODEL),,,^OFFSET \|^ERROR); \
	$(call check_status,reset_min_fail_once,$$log); \
	if ! grep -q "^run reset_min seed" $$log; then \
	    tail -5 $$log; echo "reset_min_fail_once: FAIL: the run did not start"; exit 1; fi; \
	if grep -q "^ERROR [^:]*: setup:\|^ERROR watchdog" $$log; then \
	    echo "reset_min_fail_once: FAIL: the faulty copy failed in its own set-up, see $$log"; exit 1; fi; \
	if ! grep -q "$(RESET_MIN_FAULT_LINE)" $$log || ! grep -q "^OFFSET [0-9]* FAIL: " $$log \
	    || ! grep -q "^RESET MIN FAIL: " $$log; then \
	    tail -1 $$log; \
	    echo "reset_min_fail_once: FAIL: the copy with one more hclk stage on OVERFLOWED passed, see $$log"; exit 1; fi; \
	echo "reset_min_fail_once: PASS: $$(grep -c '^OFFSET [0-9]* FAIL: ' $$log) offsets read OVERFLOWED 1 after" \
	     "the minimum on the copy with one more hclk stage"

# ----------------------------------------------------------------------------
# Shortest length
# ----------------------------------------------------------------------------
# Lengths from the minimum downward, every offset RESET_MIN_SWEEP_ROUNDS
# times, until one fails. At 0.5333 ns each round meets hclk at another
# phase. RESET_MIN_RTL_LIST sweeps another RTL list, such as the faulty
# copy's.
reset_min_sweep:
	$(call check_inputs,reset_min_sweep,$(RESET_MIN_RTL_LIST) $(RESET_MIN_TB_LIST) $(ICG_MODEL))
	@$(call reset_min_run,reset_min_sweep,-f $(RESET_MIN_RTL_LIST) $(ICG_MODEL),,+sweep +rounds=$(RESET_MIN_SWEEP_ROUNDS),^SWEEP \|^ERROR [^:]*: setup:\|^ERROR watchdog); \
	$(call check_status,reset_min_sweep,$$log); \
	if ! grep -q "^run reset_min seed" $$log; then \
	    tail -5 $$log; echo "reset_min_sweep: FAIL: the run did not start"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! tail -1 $$log | grep -q "^RESET MIN SWEEP: "; then \
	    tail -3 $$log; echo "reset_min_sweep: FAIL: exit $$status, no RESET MIN SWEEP at the end"; exit 1; fi; \
	echo "reset_min_sweep: $(DESIGN) on $(RESET_MIN_RTL_LIST), $(RESET_MIN_SWEEP_ROUNDS) rounds:" \
	     "$$(tail -1 $$log | sed 's/^RESET MIN SWEEP: //')"

# ----------------------------------------------------------------------------
# Faulty copy against the shortest length
# ----------------------------------------------------------------------------
# At the minimum the copy passes, since the case has about 11 ns of margin
# (reset_min_fail_once, a listed miss). The sweep does see the later clear:
# passes only when the copy needs a longer reset than the RTL.
.PHONY: reset_min_fault_sweep
reset_min_fault_sweep:
	$(call check_inputs,reset_min_fault_sweep,$(RTL_LIST) $(RTL) $(RESET_MIN_TB_LIST) $(ICG_MODEL) scripts/rtl_fault.py)
	@rm -rf $(RESET_MIN_FAULT_DIR) && mkdir -p $(RESET_MIN_FAULT_DIR)
	@python3 scripts/rtl_fault.py $(RESET_MIN_FAULT_FILE) $(RESET_MIN_FAULT_ARGS) \
	    $(RESET_MIN_FAULT_DIR)/$(notdir $(RESET_MIN_FAULT_FILE)) --list $(RTL_LIST) --list-out $(RESET_MIN_FAULT_DIR)/files.f
	@$(MAKE) --no-print-directory reset_min_sweep > $(RESET_MIN_DIR)/fault_sweep_rtl.txt 2>&1; \
	status_rtl=$$?; \
	$(MAKE) --no-print-directory reset_min_sweep RESET_MIN_RTL_LIST=$(RESET_MIN_FAULT_DIR)/files.f \
	    RESET_MIN_DIR=$(RESET_MIN_DIR)/fault_sweep > $(RESET_MIN_DIR)/fault_sweep_copy.txt 2>&1; \
	status_copy=$$?; \
	grep -h "^reset_min_sweep: " $(RESET_MIN_DIR)/fault_sweep_rtl.txt $(RESET_MIN_DIR)/fault_sweep_copy.txt | cut -c1-300; \
	rtl=$$(sed -n 's/^reset_min_sweep: .* rounds: \([0-9]*\) core_clk cycles .*/\1/p' $(RESET_MIN_DIR)/fault_sweep_rtl.txt); \
	copy=$$(sed -n 's/^reset_min_sweep: .* rounds: \([0-9]*\) core_clk cycles .*/\1/p' $(RESET_MIN_DIR)/fault_sweep_copy.txt); \
	if [ $$status_rtl -ne 0 ] || [ $$status_copy -ne 0 ] || [ -z "$$rtl" ] || [ -z "$$copy" ]; then \
	    tail -3 $(RESET_MIN_DIR)/fault_sweep_rtl.txt $(RESET_MIN_DIR)/fault_sweep_copy.txt; \
	    echo "reset_min_fault_sweep: FAIL: a sweep did not end in its shortest length"; exit 1; fi; \
	if [ $$copy -le $$rtl ]; then \
	    echo "reset_min_fault_sweep: FAIL: the copy passes at $$copy cycles, the RTL at $$rtl"; exit 1; fi; \
	echo "reset_min_fault_sweep: PASS: the copy with one more hclk stage needs $$copy core_clk cycles, the RTL $$rtl"
