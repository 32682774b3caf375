# ============================================================================
# eco_bench.mk : Release 2.2 bus error test on a netlist
# ============================================================================

.PHONY: eco_bench_gates

# ----------------------------------------------------------------------------
# Bus error test of the patched bench on a netlist
# ----------------------------------------------------------------------------
# The test runs from an unknown start and from the two-state starts of
# sign-off (all ones, three random). With ECO_BENCH_EXPECT=pass every start
# must end in BENCH PASS with every case passed. With ECO_BENCH_EXPECT=fail
# every start must end in BENCH FAIL with only the failures of a design
# without the bit: reads of 1 that return 0 and ID reads, which must account
# for every error of the run. A run that does not start or finish, or whose
# counts cannot be read, fails the rule either way.
ECO_BENCH_NETLIST ?= $(ECO_SYNTH_NETLIST)
ECO_BENCH_EXPECT  ?= pass
ECO_BENCH_TEST     = bus_error
ECO_BENCH_STARTS  ?= x 1 random:1 random:2 random:3
ECO_BENCH_DIR     ?= build/eco_bench_gates/$(subst /,_,$(basename $(ECO_BENCH_NETLIST)))
ECO_BENCH_FILES    = $(ECO_SRC)/rtl/te_pkg.sv $(SCAN_CELLS) $(ICG_MODEL) $(ECO_BENCH_NETLIST)

eco_bench_gates: $(ECO_DESIGN) $(SCAN_CELLS)
	@case "$(ECO_BENCH_EXPECT)" in pass|fail) ;; \
	    *) echo "eco_bench_gates: FAIL: ECO_BENCH_EXPECT is $(ECO_BENCH_EXPECT), expected pass or fail"; exit 1 ;; esac
	$(call check_inputs,eco_bench_gates,$(ECO_BENCH_FILES) $(ECO_SRC)/tb/files.f)
	@grep -q '"$(ECO_BENCH_TEST)":' $(ECO_SRC)/tb/joigny_te_tb.sv \
	    || { echo "eco_bench_gates: FAIL: the bench in $(ECO_SRC) has no +test=$(ECO_BENCH_TEST)"; exit 1; }
	@mkdir -p $(ECO_BENCH_DIR)
	@echo "eco_bench_gates: +test=$(ECO_BENCH_TEST) on $(ECO_BENCH_NETLIST), expected to $(ECO_BENCH_EXPECT), logs in $(ECO_BENCH_DIR)"
	@failed=0; \
	for start in $(ECO_BENCH_STARTS); do \
	    log=$(ECO_BENCH_DIR)/$$(echo $$start | tr ':' '_').log; \
	    if [ $$start = x ]; then state=""; \
	    else state="--two-state=$$start --two-state-module $(DESIGN)"; fi; \
	    timeout $(CHECKS_TIMEOUT) $(SIM) sim $(ECO_BENCH_FILES) -f $(ECO_SRC)/tb/files.f \
	        --top joigny_te_tb --timescale 1ns/1ps -nospecify --seed 1 $(SIM_THREADS) --build-threads $(THREADS) $$state \
	        +test=$(ECO_BENCH_TEST) +seed=1 > $$log 2>&1; \
	    status=$$?; \
	    errors=$$(sed -n 's/^BENCH FAIL $(ECO_BENCH_TEST): \([0-9]*\) errors$$/\1/p' $$log); \
	    summary=$$(grep '^STATUS.BUS_ERROR checks' $$log); \
	    counted=$$(echo "$$summary" | sed -n 's/^STATUS.BUS_ERROR checks [0-9]*, failed \([0-9]*\): .*/\1/p'); \
	    other=$$(echo "$$summary" | sed -n 's/^STATUS.BUS_ERROR checks .*, \([0-9]*\) other$$/\1/p'); \
	    cases=$$(sed -n 's/^CASE bus_error\.\([a-z_]*\): FAIL.*/\1/p' $$log | tr '\n' ' '); \
	    if [ $$status -eq 124 ]; then why="time-out after $(CHECKS_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then why="exit $$status"; \
	    elif ! grep -q "^run $(ECO_BENCH_TEST) seed" $$log; then why="the run did not start"; \
	    elif ! grep -q "^CASE bus_error\.id: " $$log || [ -z "$$counted" ] || [ -z "$$other" ]; then \
	        why="no case summary"; \
	    elif [ $(ECO_BENCH_EXPECT) = pass ]; then \
	        if [ "$$(grep -c '^BENCH PASS$$' $$log)" -eq 1 ] && [ -z "$$errors" ] && [ "$$counted" -eq 0 ] \
	            && ! grep -q "^ERROR\|BENCH FAIL" $$log; then why=""; \
	        else why="no BENCH PASS alone: $$(grep -m 1 '^ERROR\|^BENCH' $$log)"; fi; \
	    elif [ -z "$$errors" ] || grep -q "^BENCH PASS" $$log; then why="no BENCH FAIL"; \
	    elif [ "$$counted" -ne "$$errors" ]; then \
	        why="$$errors errors, of which $$counted in bus error checks: $$(grep -m 1 '^ERROR [0-9]*: [^b]' $$log)"; \
	    elif [ "$$other" -ne 0 ]; then why="$$summary"; \
	    else why=""; fi; \
	    if [ -z "$$why" ]; then \
	        echo "eco_bench_gates: start $$start: $$(grep '^BENCH' $$log), $${summary#STATUS.BUS_ERROR }"; \
	        [ -z "$$cases" ] || echo "eco_bench_gates:   failed cases: $$cases"; \
	    else \
	        echo "eco_bench_gates: start $$start: FAIL: $$why, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then \
	    echo "eco_bench_gates: FAIL: $$failed of $(words $(ECO_BENCH_STARTS)) starts not as expected ($(ECO_BENCH_EXPECT))"; exit 1; fi
	@echo "eco_bench_gates: PASS: $(words $(ECO_BENCH_STARTS)) starts $(if $(filter pass,$(ECO_BENCH_EXPECT)),pass,fail as a design without the bit)"
