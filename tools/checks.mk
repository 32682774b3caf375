# ============================================================================
# checks.mk : Own checks that sign-off does not make
# ============================================================================

.PHONY: xcheck scan_check vt_check own_checks

# joigny_te keeps its logs in build/checks, other levels in their build folder
CHECKS_DIR     = $(if $(filter joigny_te,$(DESIGN)),build/checks,$(BUILD)/checks)
CHECKS_TIMEOUT ?= 600
ICG_MODEL      = tb/models/ICGx1_ASAP7_75t_L.sv
MACRO_MODEL    = tb/models/fakeregfile_128x64.sv

# $(call check_inputs,CHECK,FILES) stops the check on the first file that
# cannot be read
define check_inputs
	@mkdir -p $(CHECKS_DIR)
	@for file in $(2); do \
	    test -r $$file || { echo "$(1): FAIL: cannot read $$file"; exit 1; }; \
	done
endef

# $(call check_status,CHECK,LOG) names a time-out or a crash of the last
# command from its exit status
define check_status
	if [ $$status -eq 124 ]; then echo "$(1): FAIL: time-out after $(CHECKS_TIMEOUT) s, see $(2)"; exit 1; fi; \
	if [ $$status -gt 128 ]; then echo "$(1): FAIL: killed by signal $$((status - 128)), see $(2)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Four-state run of the top-level bench
# ----------------------------------------------------------------------------
# The bench fails a run when atb_valid, atb_afready, ahb_readyout, ahb_resp
# or clk_phase is unknown once its reset has acted. The resets run releases
# each reset alone in mid-traffic, so every check is met more than once.
XCHECK_RTL_LIST ?= $(RTL_LIST)
XCHECK_TB_LIST  ?= tb/files.f
XCHECK_TEST     ?= resets
XCHECK_SEED     ?= 1
XCHECK_LOG       = $(CHECKS_DIR)/xcheck.log

xcheck:
	$(call check_inputs,xcheck,$(XCHECK_RTL_LIST) $(XCHECK_TB_LIST) $(ICG_MODEL))
	@echo "xcheck: +test=$(XCHECK_TEST) +seed=$(XCHECK_SEED) on $(XCHECK_RTL_LIST), log $(XCHECK_LOG)"
	@timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) -f $(XCHECK_RTL_LIST) -f $(XCHECK_TB_LIST) $(ICG_MODEL) \
	    --top joigny_te_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) $(SIM_THREADS) \
	    +test=$(XCHECK_TEST) +seed=$(XCHECK_SEED) +period_ns=$(BENCH_PERIOD) > $(XCHECK_LOG) 2>&1; \
	status=$$?; \
	$(call check_status,xcheck,$(XCHECK_LOG)); \
	grep -m 10 "^ERROR.*unknown" $(XCHECK_LOG); \
	if ! grep -q "^run $(XCHECK_TEST) seed" $(XCHECK_LOG); then \
	    tail -5 $(XCHECK_LOG); echo "xcheck: FAIL: the run did not start"; exit 1; fi; \
	if grep -q "^ERROR.*unknown" $(XCHECK_LOG); then \
	    echo "xcheck: FAIL: a control output is unknown after reset"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $(XCHECK_LOG) \
	    || [ "$$(tail -1 $(XCHECK_LOG))" != "BENCH PASS" ]; then \
	    tail -5 $(XCHECK_LOG); echo "xcheck: FAIL: exit $$status, no BENCH PASS at the end"; exit 1; fi
	@grep "^core_clk cycles" $(XCHECK_LOG)
	@echo "xcheck: PASS: no control output unknown after reset, BENCH PASS"

# ----------------------------------------------------------------------------
# Scan shift on the stitched netlist
# ----------------------------------------------------------------------------
# The final netlist when it is newer than the chain file, else one written
# from the clock tree database, where the chains are stitched again by clock
# leaf: a layout that is being rebuilt has new chains and an old final
# netlist.
SCAN_CHAINS    ?= $(BUILD)/scan_chains.tsv
SCAN_FINAL      = $(BUILD)/6_final.v
SCAN_PLACED_DB  = $(BUILD)/4_cts.odb
SCAN_PLACED     = $(CHECKS_DIR)/4_cts.v
SCAN_CELLS      = $(CHECKS_DIR)/cells.v
SCAN_PLUSARGS   = $(CHECKS_DIR)/scan_plusargs.f
SCAN_LOG        = $(CHECKS_DIR)/scan_check.log
SCAN_SPARES     = $(CHECKS_DIR)/scan_spares.txt
SCAN_CHAIN_COUNT = 8

# Liberty of the flow: slow corner, LVT and SLVT
CHECK_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS      = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
                    $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

define check_libs
	@test $(words $(CHECK_LIBS)) -eq 10 \
	    || { echo "scan_check: FAIL: $(words $(CHECK_LIBS)) of 10 Liberty files in $(CHECK_LIB_DIR)"; exit 1; }
endef

# Clock gates get no model from Liberty, so the ICG model stands in for them
$(SCAN_CELLS): $(CHECK_LIBS) tools/checks.mk
	@mkdir -p $(@D)
	$(check_libs)
	@echo "scan_check: cell models from $(words $(CHECK_LIBS)) Liberty files, $@"
	@$(SYNTH) models $(addprefix --lib ,$(CHECK_LIBS)) -o $@ > $(CHECKS_DIR)/cells.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/cells.log; echo "scan_check: FAIL: cell models"; exit 1; }

# One line a chain: index 0 to 7 in order, clock, length, parity, ports
$(SCAN_PLUSARGS): FORCE
	$(call check_inputs,scan_check,$(SCAN_CHAINS))
	@awk -F'\t' -v count=$(SCAN_CHAIN_COUNT) ' \
	    NR == 1 { if ($$0 != "chain\tclock\tlength\tparity\tscan_in\tscan_out") { bad = "unparsed header"; exit } next } \
	    NF != 6 || $$1 != NR - 2 || $$3 !~ /^[1-9][0-9]*$$/ || $$4 !~ /^[01]$$/ \
	        || $$5 != "scan_in[" $$1 "]" || $$6 != "scan_out[" $$1 "]" { bad = "unparsed line " NR; exit } \
	    { printf "+chain_length_%s=%s\n+chain_parity_%s=%s\n+chain_clock_%s=%s\n", $$1, $$3, $$1, $$4, $$1, $$2 } \
	    END { if (bad == "" && NR - 1 != count) bad = NR - 1 " chains, " count " expected"; \
	          if (bad != "") { print "scan_check: FAIL: $(SCAN_CHAINS): " bad > "/dev/stderr"; exit 1 } }' \
	    $(SCAN_CHAINS) > $@.new || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

scan_check: $(SCAN_CELLS) $(SCAN_PLUSARGS)
	$(check_libs)
	$(call check_inputs,scan_check,$(ICG_MODEL) $(MACRO_MODEL) tb/scan/joigny_te_scan_tb.sv)
	@netlist="$(SCAN_NETLIST)"; \
	if [ -z "$$netlist" ] && [ -f $(SCAN_FINAL) ] && [ $(SCAN_FINAL) -nt $(SCAN_CHAINS) ]; then \
	    netlist=$(SCAN_FINAL); \
	elif [ -z "$$netlist" ] && [ -f $(SCAN_PLACED_DB) ] && [ $(SCAN_PLACED_DB) -nt $(SCAN_CHAINS) ]; then \
	    echo "scan_check: $(SCAN_FINAL) is missing or older than $(SCAN_CHAINS), writing $(SCAN_PLACED)"; \
	    PLACED_DB=$(SCAN_PLACED_DB) PLACED_NETLIST=$(SCAN_PLACED) $(PNR) -exit tb/scan/placed_netlist.tcl \
	        > $(CHECKS_DIR)/4_cts_netlist.log 2>&1 \
	        || { tail -5 $(CHECKS_DIR)/4_cts_netlist.log; echo "scan_check: FAIL: placed netlist"; exit 1; }; \
	    netlist=$(SCAN_PLACED); \
	elif [ -z "$$netlist" ]; then \
	    echo "scan_check: FAIL: no netlist newer than $(SCAN_CHAINS) ($(SCAN_FINAL) or $(SCAN_PLACED_DB))"; exit 1; \
	fi; \
	test -r $$netlist || { echo "scan_check: FAIL: cannot read $$netlist"; exit 1; }; \
	echo "scan_check: $$netlist with $(SCAN_CHAINS), log $(SCAN_LOG)"; \
	timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) $(SCAN_CELLS) $(ICG_MODEL) $(MACRO_MODEL) $$netlist \
	    tb/scan/joigny_te_scan_tb.sv -f $(SCAN_PLUSARGS) --top joigny_te_scan_tb \
	    --timescale 1ns/1ps -nospecify --seed 1 $(SIM_THREADS) > $(SCAN_LOG) 2>&1; \
	status=$$?; \
	$(call check_status,scan_check,$(SCAN_LOG)); \
	grep "^chain \|^ERROR" $(SCAN_LOG); \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(SCAN_LOG))" != "SCAN PASS" ]; then \
	    tail -3 $(SCAN_LOG); echo "scan_check: FAIL: exit $$status, no SCAN PASS at the end"; exit 1; fi; \
	python3 scripts/spare_flops.py $$netlist --list $(SCAN_SPARES)
	@echo "scan_check: PASS: every chain shifts its pattern with its length and parity, spare flip-flops tied off"

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
VT_FILE  ?= $(BUILD)/6_final.v
VT_LIMIT ?= 25

# A level's planned share is reported as met or missed, and a miss fails
# only with VT_PLAN_FAILS=1
VT_PLANNED    ?= $(VT_PLANNED_$(DESIGN))
VT_PLAN_FAILS ?=

vt_check:
	@python3 scripts/check_vt.py $(VT_FILE) --limit $(VT_LIMIT) $(if $(VT_PLANNED),--planned $(VT_PLANNED)) \
	    $(if $(filter 1,$(VT_PLAN_FAILS)),--plan-fails)

# ----------------------------------------------------------------------------
# Flush, idle time-out and ATB reset with trace off
# ----------------------------------------------------------------------------
# Directed bench of tests/trace_off on the locked packages. TRACE_OFF_RTL_LIST
# runs it on another RTL list, with its own log when TRACE_OFF_LOG is set.
.PHONY: trace_off_test

TRACE_OFF_DIR      = build/trace_off_test
TRACE_OFF_RTL_LIST ?= $(RTL_LIST)
TRACE_OFF_TB_LIST  ?= tests/trace_off/files.f
TRACE_OFF_SEED     ?= 1
TRACE_OFF_LOG      ?= $(TRACE_OFF_DIR)/trace_off_test.log

trace_off_test:
	@mkdir -p $(TRACE_OFF_DIR)
	@for file in $(TRACE_OFF_RTL_LIST) $(TRACE_OFF_TB_LIST) $(ICG_MODEL); do \
	    test -r $$file || { echo "trace_off_test: FAIL: cannot read $$file"; exit 1; }; \
	done
	@echo "trace_off_test: +seed=$(TRACE_OFF_SEED) on $(TRACE_OFF_RTL_LIST), log $(TRACE_OFF_LOG)"
	@timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) -f $(TRACE_OFF_RTL_LIST) -f $(TRACE_OFF_TB_LIST) $(ICG_MODEL) \
	    --top joigny_te_trace_off_tb --timescale 1ns/1ps --seed $(TRACE_OFF_SEED) $(SIM_THREADS) \
	    +seed=$(TRACE_OFF_SEED) +period_ns=$(BENCH_PERIOD) > $(TRACE_OFF_LOG) 2>&1; \
	status=$$?; \
	$(call check_status,trace_off_test,$(TRACE_OFF_LOG)); \
	grep "^CASE \|^ERROR" $(TRACE_OFF_LOG); \
	if ! grep -q "^run trace_off seed" $(TRACE_OFF_LOG); then \
	    tail -5 $(TRACE_OFF_LOG); echo "trace_off_test: FAIL: the run did not start"; exit 1; fi; \
	if [ $$status -ne 0 ] || grep -q "^CASE .*: FAIL" $(TRACE_OFF_LOG) || grep -q "BENCH FAIL" $(TRACE_OFF_LOG) \
	    || [ "$$(tail -1 $(TRACE_OFF_LOG))" != "BENCH PASS" ]; then \
	    tail -3 $(TRACE_OFF_LOG); echo "trace_off_test: FAIL: exit $$status, no BENCH PASS at the end"; exit 1; fi
	@echo "trace_off_test: PASS: every case passed, BENCH PASS"

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------
# The layout checks read the databases as they stand: -o keeps make from
# starting a layout stage, so run the flow first.
OWN_CHECKS = xcheck scan_check vt_check check_floorplan spare_check clock_report crossing_skew
OWN_CHECKS_KEEP = -o $(BUILD)/3_place.odb -o $(BUILD)/4_cts.odb -o $(BUILD)/6_final.odb

# A failing check whose name starts a row of the pending list is open, not
# failed, and a passing check must not be listed; a time-out always fails
OWN_PENDING = signoff/pending

own_checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; open=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    log=$(CHECKS_DIR)/own_$$check.log; \
	    timeout $(CHECKS_TIMEOUT) $(MAKE) --no-print-directory $(OWN_CHECKS_KEEP) $$check > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q "^$$check[[:space:]]" $(OWN_PENDING) 2>/dev/null; then \
	        printf "%-16s FAIL  passes, but is still on the pending list\n" $$check; failed=$$((failed + 1)); \
	    elif [ $$status -eq 0 ]; then \
	        printf "%-16s PASS\n" $$check; passed=$$((passed + 1)); \
	    elif [ $$status -eq 124 ]; then \
	        printf "%-16s FAIL  time-out, %s\n" $$check $$log; failed=$$((failed + 1)); \
	    elif grep -q "^$$check[[:space:]]" $(OWN_PENDING) 2>/dev/null; then \
	        printf "%-16s OPEN  pending: %s\n" $$check "$$(grep "^$$check[[:space:]]" $(OWN_PENDING) | sed 's/^[^[:space:]]*[[:space:]]*//')"; \
	        open=$$((open + 1)); \
	    else \
	        printf "%-16s FAIL  %s\n" $$check $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Register clock gate activity
# ----------------------------------------------------------------------------
# The bench runs with the activity monitor as a second top, which reaches
# into the design. Every run must print the monitor's table of all gates
# and break no bound. The tables of the runs are gathered in GATE_TABLE.
.PHONY: gate_activity

GATE_RTL_LIST ?= $(RTL_LIST)
GATE_TB_LIST  ?= tb/files.f
GATE_MONITOR   = tests/gating/te_gate_activity.sv
GATE_TESTS    ?= workload filter sync
GATE_DIR      ?= build/gate_activity
GATE_TABLE     = $(GATE_DIR)/gate_activity.txt

# Gates of the level, counted apart from the monitor so that a gate it
# leaves out fails the rule: 17 single gates, four a comparator and three a
# group of four comparators. Without the define, te_pkg holds 16 comparators.
GATE_COMPARATORS = $(or $(patsubst TE_ADDR_COMPARATORS=%,%,$(filter TE_ADDR_COMPARATORS=%,$(RTL_DEFINES))),16)
GATE_GROUPS      = $(shell echo $$(( ($(GATE_COMPARATORS) + 3) / 4 )))
GATE_COUNT       = $(shell echo $$(( 17 + 4 * $(GATE_COMPARATORS) + 3 * $(GATE_GROUPS) )))

gate_activity:
	$(call check_inputs,gate_activity,$(GATE_RTL_LIST) $(GATE_TB_LIST) $(ICG_MODEL) $(GATE_MONITOR))
	@mkdir -p $(GATE_DIR)
	@echo "# Gate activity: runs $(GATE_TESTS) at seed 1 on $(GATE_RTL_LIST), commit $$(git rev-parse --short HEAD)" > $(GATE_TABLE)
	@failed=0; \
	for test in $(GATE_TESTS); do \
	    log=$(GATE_DIR)/$$test.log; \
	    echo "gate_activity: +test=$$test on $(GATE_RTL_LIST), log $$log"; \
	    timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) -f $(GATE_RTL_LIST) -f $(GATE_TB_LIST) $(ICG_MODEL) $(GATE_MONITOR) \
	        --top joigny_te_tb --top te_gate_activity --timescale 1ns/1ps --seed 1 $(SIM_THREADS) \
	        +test=$$test +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    rows=$$(sed -n '/^gate activity: [0-9]* gates/,/^gate activity: [0-9]* bounds broken/p' $$log | grep -c '^u_'); \
	    if [ $$status -eq 124 ]; then \
	        echo "gate_activity: FAIL: +test=$$test time-out after $(CHECKS_TIMEOUT) s, see $$log"; failed=$$((failed + 1)); continue; fi; \
	    if [ $$status -gt 128 ]; then \
	        echo "gate_activity: FAIL: +test=$$test killed by signal $$((status - 128)), see $$log"; failed=$$((failed + 1)); continue; fi; \
	    if ! grep -q "^run $$test seed" $$log; then \
	        tail -5 $$log; echo "gate_activity: FAIL: +test=$$test did not start"; failed=$$((failed + 1)); continue; fi; \
	    if ! grep -q "^gate activity: [0-9]* bounds broken" $$log || [ "$$rows" -ne $(GATE_COUNT) ]; then \
	        tail -5 $$log; echo "gate_activity: FAIL: +test=$$test printed $$rows of $(GATE_COUNT) table rows"; \
	        failed=$$((failed + 1)); continue; fi; \
	    { echo; echo "## +test=$$test"; \
	      sed -n '/^gate activity: [0-9]* gates/,/^gate activity: [0-9]* bounds broken/p' $$log; } >> $(GATE_TABLE); \
	    if grep -q "GATE BOUND" $$log; then \
	        grep -m 10 "GATE BOUND" $$log; \
	        echo "gate_activity: FAIL: +test=$$test broke $$(grep -c 'GATE BOUND' $$log) bounds"; failed=$$((failed + 1)); continue; fi; \
	    if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
	        grep -m 5 "^ERROR\|BENCH FAIL" $$log; \
	        echo "gate_activity: FAIL: +test=$$test exit $$status, no BENCH PASS"; failed=$$((failed + 1)); continue; fi; \
	    grep "^gate activity: [0-9]* gates" $$log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "gate_activity: FAIL: $$failed of $(words $(GATE_TESTS)) runs, tables in $(GATE_TABLE)"; exit 1; fi
	@echo "gate_activity: PASS: $(words $(GATE_TESTS)) runs printed all $(GATE_COUNT) gates and broke no bound, tables in $(GATE_TABLE)"

# ----------------------------------------------------------------------------
# Random start of the RTL
# ----------------------------------------------------------------------------
# Every register of the design starts two-state at random, as a netlist does
# in gate-level simulation, and each run must end in BENCH PASS with no
# failed RTL assertion. The bench is tb/ as it stands.
.PHONY: random_start

START_RTL_LIST ?= $(RTL_LIST)
START_TESTS    ?= align reset_lengths resets
START_SEEDS    ?= 1-32
START_DIR      ?= build/random_start
START_SOURCES  ?= .

random_start:
	$(call check_inputs,random_start,$(START_RTL_LIST) $(START_SOURCES)/tb/files.f $(ICG_MODEL))
	@bash tools/random_start.sh --rtl $(START_RTL_LIST) --out $(START_DIR) --sources $(START_SOURCES) \
	    --tests "$(START_TESTS)" --seeds $(START_SEEDS) --period $(BENCH_PERIOD) --defines "$(SIM_DEFINES)" \
	    --top $(TOP) --jobs $(THREADS) --timeout $(CHECKS_TIMEOUT)

# ----------------------------------------------------------------------------
# Trace lost behind a stalled ATB
# ----------------------------------------------------------------------------
# Directed bench of tests/atb_loss, one run a case file of tests/cases, on
# the RTL and on the final netlist. The bench requires OVERFLOWED 1 ahead of
# the ATB reset that the locked bench lets hide a loss.
.PHONY: atb_loss_test atb_loss_gates atb_loss_fail_once

ATB_LOSS_DIR      = build/atb_loss
ATB_LOSS_TB_LIST  = tests/atb_loss/files.f
ATB_LOSS_CASES    = $(sort $(wildcard tests/cases/atb_loss_*.f))
ATB_LOSS_NETLIST ?= $(BUILD)/6_final.v

# $(call atb_loss_runs,LABEL,SOURCES,EXTRA) runs every case on SOURCES in
# parallel and fails unless each ends in its CASE PASS lines and BENCH PASS
define atb_loss_runs
	@test -n "$(ATB_LOSS_CASES)" || { echo "$(1): FAIL: no case file tests/cases/atb_loss_*.f"; exit 1; }
	@mkdir -p $(ATB_LOSS_DIR)/$(1)
	@for case in $(ATB_LOSS_CASES); do \
	    name=$$(basename $$case .f); \
	    { timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) $(2) -f $(ATB_LOSS_TB_LIST) --top joigny_te_atb_loss_tb \
	          --timescale 1ns/1ps $(3) --seed 1 --threads 2 -f $$case +seed=1 +period_ns=$(BENCH_PERIOD) \
	          > $(ATB_LOSS_DIR)/$(1)/$$name.log 2>&1; \
	      echo $$? > $(ATB_LOSS_DIR)/$(1)/$$name.status; } & \
	done; \
	wait; failed=0; \
	for case in $(ATB_LOSS_CASES); do \
	    name=$$(basename $$case .f); log=$(ATB_LOSS_DIR)/$(1)/$$name.log; \
	    status=$$(cat $(ATB_LOSS_DIR)/$(1)/$$name.status 2>/dev/null || echo none); \
	    label=$$(sed -n 's/^+case=//p' $$case); \
	    if [ -z "$$label" ]; then echo "$(1): FAIL: $$case names no +case="; failed=$$((failed + 1)); continue; fi; \
	    grep -h "^CASE \|^ERROR" $$log | cut -c1-400; \
	    if [ "$$status" = 124 ]; then \
	        echo "$(1): FAIL: $$name time-out after $(CHECKS_TIMEOUT) s"; failed=$$((failed + 1)); \
	    elif [ "$$status" != 0 ]; then \
	        tail -3 $$log; echo "$(1): FAIL: $$name exit $$status"; failed=$$((failed + 1)); \
	    elif ! grep -q "^run atb_loss $$label seed" $$log; then \
	        tail -3 $$log; echo "$(1): FAIL: $$name did not start"; failed=$$((failed + 1)); \
	    elif ! grep -q "^CASE $$label: PASS" $$log || ! grep -q "^CASE stream: PASS" $$log \
	        || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	        echo "$(1): FAIL: $$name, no CASE PASS or BENCH PASS, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "$(1): FAIL: $$failed of $(words $(ATB_LOSS_CASES)) cases"; exit 1; }
	@echo "$(1): PASS: $(words $(ATB_LOSS_CASES)) cases, CASE PASS and BENCH PASS in each"
endef

atb_loss_test:
	$(call check_inputs,atb_loss_test,$(RTL_LIST) $(RTL) $(ATB_LOSS_TB_LIST) $(ICG_MODEL))
	$(call atb_loss_runs,atb_loss_test,-f $(RTL_LIST) $(ICG_MODEL))

atb_loss_gates: $(SCAN_CELLS)
	$(call check_inputs,atb_loss_gates,$(ATB_LOSS_NETLIST) $(ATB_LOSS_TB_LIST) $(ICG_MODEL) rtl/te_pkg.sv)
	@echo "atb_loss_gates: $(ATB_LOSS_NETLIST)"
	$(call atb_loss_runs,atb_loss_gates,rtl/te_pkg.sv $(SCAN_CELLS) $(ICG_MODEL) $(ATB_LOSS_NETLIST),-nospecify)

# The faulty copy takes the packer's drop out of the losses that set
# OVERFLOWED. Each case named must fail at its read ahead of the ATB reset
# or the core reset, and the run ends in BENCH FAIL.
ATB_LOSS_FAULT_DIR   = $(ATB_LOSS_DIR)/fault
ATB_LOSS_FAULT_CASES = after_reset full_at_reset
ATB_LOSS_FAULT_OLD   = assign trace_lost    = overflow_trigger || held_back;
ATB_LOSS_FAULT_NEW   = assign trace_lost    = queue_drop || held_back;

atb_loss_fail_once:
	$(call check_inputs,atb_loss_fail_once,$(RTL_LIST) $(RTL) $(ATB_LOSS_TB_LIST) $(ICG_MODEL) scripts/rtl_fault.py)
	@rm -rf $(ATB_LOSS_FAULT_DIR) && mkdir -p $(ATB_LOSS_FAULT_DIR)
	@python3 scripts/rtl_fault.py rtl/te_packetizer.sv "$(ATB_LOSS_FAULT_OLD)" "$(ATB_LOSS_FAULT_NEW)" \
	    $(ATB_LOSS_FAULT_DIR)/te_packetizer.sv --list $(RTL_LIST) --list-out $(ATB_LOSS_FAULT_DIR)/files.f
	@failed=0; \
	for label in $(ATB_LOSS_FAULT_CASES); do \
	    case=tests/cases/atb_loss_$$label.f; log=$(ATB_LOSS_FAULT_DIR)/$$label.log; \
	    test -r $$case || { echo "atb_loss_fail_once: FAIL: cannot read $$case"; failed=$$((failed + 1)); continue; }; \
	    timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) -f $(ATB_LOSS_FAULT_DIR)/files.f $(ICG_MODEL) -f $(ATB_LOSS_TB_LIST) \
	        --top joigny_te_atb_loss_tb --timescale 1ns/1ps --seed 1 $(SIM_THREADS) -f $$case \
	        +seed=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    grep -h -m 2 "^ERROR.*OVERFLOWED read 0" $$log | cut -c1-200; \
	    if [ $$status -eq 124 ] || [ $$status -gt 128 ]; then \
	        echo "atb_loss_fail_once: FAIL: $$label exit $$status, see $$log"; failed=$$((failed + 1)); \
	    elif ! grep -q "^run atb_loss $$label seed" $$log; then \
	        tail -3 $$log; echo "atb_loss_fail_once: FAIL: $$label did not start"; failed=$$((failed + 1)); \
	    elif ! grep -q "^CASE $$label: FAIL" $$log || ! grep -q "^ERROR.*OVERFLOWED read 0.*ahead of the" $$log \
	        || ! grep -q "^BENCH FAIL" $$log; then \
	        echo "atb_loss_fail_once: FAIL: $$label passed on the faulty copy, see $$log"; failed=$$((failed + 1)); \
	    else \
	        echo "atb_loss_fail_once: $$label failed on the faulty copy, as it must"; \
	    fi; \
	done; \
	test $$failed -eq 0 || exit 1
	@echo "atb_loss_fail_once: PASS: $(words $(ATB_LOSS_FAULT_CASES)) cases fail where a packer drop does not set OVERFLOWED"
