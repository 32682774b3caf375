# ============================================================================
# units.mk : Unit benches and proof against surviving mutants
# ============================================================================

.PHONY: unit_tests unit_tests_fail_once mutant_proof mutant_proof_fail_once

UNITS_DIR  = build/units
UNIT_FAULT = python3 scripts/rtl_fault.py

# ----------------------------------------------------------------------------
# Units and their mutants
# ----------------------------------------------------------------------------
# The sources are taken where the RTL list names them. Each copy is written
# to a folder of its own with an RTL list that names it in place of the
# source.
UNIT_REGS_SOURCE       = $(filter %/te_regs.sv,$(RTL))
UNIT_PACKER_SOURCE     = $(filter %/te_packer.sv,$(RTL))
UNIT_QUEUE_SOURCE      = $(filter %/te_byte_queue.sv,$(RTL))
UNIT_PACKETIZER_SOURCE = $(filter %/te_packetizer.sv,$(RTL))

# Survivor 11, acknowledge synchronizer of te_regs without reset
SURVIVOR_11_DIR    = $(UNITS_DIR)/survivor_11
SURVIVOR_11_CHANGE = ".rst_n (ahb_rst_n)" ".rst_n (1'b1)"
SURVIVOR_11_WHERE  = --instance u_acknowledge_sync

# Survivor 19, no drop after a core reset without room
SURVIVOR_19_DIR    = $(UNITS_DIR)/survivor_19
SURVIVOR_19_CHANGE = "dropping <= !align_room;" "dropping <= 1'b0;"

# Survivor 28, ATB reset copy of te_packetizer not cleared by the C7 reset
SURVIVOR_28_DIR    = $(UNITS_DIR)/survivor_28
SURVIVOR_28_CHANGE = "atb_reset_last   <= 1'b0;" "atb_reset_last   <= atb_reset;"

# Survivor 21, occupancy bit 0 held in the release compare
SURVIVOR_21_DIR    = $(UNITS_DIR)/survivor_21
SURVIVOR_21_CHANGE = "if (occupancy >= 7'd16) begin" "if ({occupancy[6:1], 1'b1} >= 7'd16) begin"

# A queue that releases a row at 15 bytes, which the workload run of the
# top-level bench fails. 17 is no such fault: at 16 bytes the write
# pointer is one row ahead of the read pointer, so both branches agree in
# every state that a reset reaches.
QUEUE_FAULT_DIR    = $(UNITS_DIR)/queue_fault
QUEUE_FAULT_CHANGE = "if (occupancy >= 7'd16) begin" "if (occupancy >= 7'd15) begin"

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
UNIT_REGS_BENCH       = tests/units/te_regs_reset_tb.sv
UNIT_REGS_TOP         = te_regs_reset_tb
UNIT_PACKER_BENCH     = tests/units/te_packer_reset_drop_tb.sv
UNIT_PACKER_TOP       = te_packer_reset_drop_tb
UNIT_PACKETIZER_BENCH = tests/units/te_packetizer_atb_reset_tb.sv
UNIT_PACKETIZER_TOP   = te_packetizer_atb_reset_tb
UNIT_BENCHES          = $(UNIT_REGS_BENCH) $(UNIT_PACKER_BENCH) $(UNIT_PACKETIZER_BENCH)

# Error line and failed case expected on each mutant
SURVIVOR_11_REASON = ^ERROR reset: copy_busy 1 after hclk edge 1 of the reset
SURVIVOR_11_CASE   = ^CASE odd copies: FAIL
SURVIVOR_19_REASON = ^ERROR drop: bytes written at enc_clk edge 1 after the release, before the RESTART mark
SURVIVOR_19_CASE   = ^CASE drop, 12 bytes free, mark in half 1: FAIL
SURVIVOR_28_REASON = ^ERROR atb reset: OVERFLOWED 0 after edge 0 out of the C7 reset, 1 expected
SURVIVOR_28_CASE   = ^CASE standing ATB reset, no drop flag: FAIL

# $(call unit_sim,CHECK,LIST,BENCH,TOP,LOG) runs a bench on an RTL list and
# leaves its exit in status. A time-out, a crash or a missing start line
# stops the check.
define unit_sim
timeout $(CHECKS_TIMEOUT) $(SIM) sim $(SIM_DEFINES) -f $(2) $(ICG_MODEL) $(3) --top $(4) \
    --timescale 1ns/1ps --seed 1 $(SIM_THREADS) > $(5) 2>&1; \
status=$$?; \
$(call check_status,$(1),$(5)); \
if ! grep -q "^run $(4:_tb=): " $(5); then \
    tail -5 $(5); echo "$(1): FAIL: $(4) did not start, see $(5)"; exit 1; fi
endef

# $(call unit_pass,CHECK,LIST,BENCH,TOP,LOG) passes when every case passed
# and the log ends in UNIT PASS
define unit_pass
$(call unit_sim,$(1),$(2),$(3),$(4),$(5)); \
grep "^CASE \|^ERROR" $(5); \
if [ $$status -ne 0 ] || grep -q "^CASE .*: FAIL\|^ERROR" $(5) || [ "$$(tail -1 $(5))" != "UNIT PASS" ]; then \
    tail -3 $(5); echo "$(1): FAIL: $(4) exit $$status, no UNIT PASS at the end, see $(5)"; exit 1; fi; \
echo "$(1): $(4): $$(grep -c '^CASE .*: PASS' $(5)) cases passed, UNIT PASS"
endef

# $(call unit_fail,CHECK,LIST,BENCH,TOP,LOG,REASON,CASE) passes when the
# bench fails with exit 1 and UNIT FAIL, shows the error line REASON, fails
# the case CASE, and reports no error of its own set-up
define unit_fail
$(call unit_sim,$(1),$(2),$(3),$(4),$(5)); \
grep "^CASE " $(5); \
if [ $$status -ne 1 ] || [ "$$(tail -1 $(5) | cut -d: -f1)" != "UNIT FAIL" ]; then \
    tail -3 $(5); echo "$(1): FAIL: $(4) on $(2) ended with exit $$status and no UNIT FAIL, see $(5)"; exit 1; fi; \
if grep -q "^ERROR bench:\|^ERROR watchdog" $(5); then \
    grep -m 3 "^ERROR bench:\|^ERROR watchdog" $(5); echo "$(1): FAIL: $(4) failed in its own set-up, see $(5)"; exit 1; fi; \
if ! grep -q "$(6)" $(5) || ! grep -q "$(7)" $(5); then \
    grep -m 5 "^ERROR" $(5); echo "$(1): FAIL: $(4) failed on $(2), but not for the expected reason, see $(5)"; exit 1; fi; \
echo "$(1): $(4) fails on $(2) as expected: $$(grep -m 1 "$(6)" $(5))"
endef

# ----------------------------------------------------------------------------
# Benches on the RTL
# ----------------------------------------------------------------------------
unit_tests:
	$(call check_inputs,unit_tests,$(RTL_LIST) $(RTL) $(ICG_MODEL) $(UNIT_BENCHES))
	@mkdir -p $(UNITS_DIR)
	@$(call unit_pass,unit_tests,$(RTL_LIST),$(UNIT_REGS_BENCH),$(UNIT_REGS_TOP),$(UNITS_DIR)/$(UNIT_REGS_TOP).log)
	@$(call unit_pass,unit_tests,$(RTL_LIST),$(UNIT_PACKER_BENCH),$(UNIT_PACKER_TOP),$(UNITS_DIR)/$(UNIT_PACKER_TOP).log)
	@$(call unit_pass,unit_tests,$(RTL_LIST),$(UNIT_PACKETIZER_BENCH),$(UNIT_PACKETIZER_TOP),$(UNITS_DIR)/$(UNIT_PACKETIZER_TOP).log)
	@echo "unit_tests: PASS: all three benches passed every case on $(RTL_LIST)"

# ----------------------------------------------------------------------------
# Benches on their mutants
# ----------------------------------------------------------------------------
unit_tests_fail_once:
	$(call check_inputs,unit_tests_fail_once,$(RTL_LIST) $(RTL) $(ICG_MODEL) $(UNIT_BENCHES))
	@test -n "$(UNIT_REGS_SOURCE)" -a -n "$(UNIT_PACKER_SOURCE)" -a -n "$(UNIT_PACKETIZER_SOURCE)" \
	    || { echo "unit_tests_fail_once: FAIL: $(RTL_LIST) names no te_regs.sv, te_packer.sv or te_packetizer.sv"; exit 1; }
	@rm -rf $(SURVIVOR_11_DIR) $(SURVIVOR_19_DIR) $(SURVIVOR_28_DIR)
	@$(UNIT_FAULT) $(UNIT_REGS_SOURCE) $(SURVIVOR_11_CHANGE) $(SURVIVOR_11_DIR)/$(notdir $(UNIT_REGS_SOURCE)) \
	    $(SURVIVOR_11_WHERE) --list $(RTL_LIST) --list-out $(SURVIVOR_11_DIR)/files.f \
	    || { echo "unit_tests_fail_once: FAIL: no copy of survivor 11"; exit 1; }
	@$(UNIT_FAULT) $(UNIT_PACKER_SOURCE) $(SURVIVOR_19_CHANGE) $(SURVIVOR_19_DIR)/$(notdir $(UNIT_PACKER_SOURCE)) \
	    --list $(RTL_LIST) --list-out $(SURVIVOR_19_DIR)/files.f \
	    || { echo "unit_tests_fail_once: FAIL: no copy of survivor 19"; exit 1; }
	@$(UNIT_FAULT) $(UNIT_PACKETIZER_SOURCE) $(SURVIVOR_28_CHANGE) $(SURVIVOR_28_DIR)/$(notdir $(UNIT_PACKETIZER_SOURCE)) \
	    --list $(RTL_LIST) --list-out $(SURVIVOR_28_DIR)/files.f \
	    || { echo "unit_tests_fail_once: FAIL: no copy of survivor 28"; exit 1; }
	@$(call unit_fail,unit_tests_fail_once,$(SURVIVOR_11_DIR)/files.f,$(UNIT_REGS_BENCH),$(UNIT_REGS_TOP),$(SURVIVOR_11_DIR)/$(UNIT_REGS_TOP).log,$(SURVIVOR_11_REASON),$(SURVIVOR_11_CASE))
	@$(call unit_fail,unit_tests_fail_once,$(SURVIVOR_19_DIR)/files.f,$(UNIT_PACKER_BENCH),$(UNIT_PACKER_TOP),$(SURVIVOR_19_DIR)/$(UNIT_PACKER_TOP).log,$(SURVIVOR_19_REASON),$(SURVIVOR_19_CASE))
	@$(call unit_fail,unit_tests_fail_once,$(SURVIVOR_28_DIR)/files.f,$(UNIT_PACKETIZER_BENCH),$(UNIT_PACKETIZER_TOP),$(SURVIVOR_28_DIR)/$(UNIT_PACKETIZER_TOP).log,$(SURVIVOR_28_REASON),$(SURVIVOR_28_CASE))
	@echo "unit_tests_fail_once: PASS: each bench fails on its mutant for the expected reason"

# ----------------------------------------------------------------------------
# Proof of the byte queue unit
# ----------------------------------------------------------------------------
# The copy is synthesized as the block is, with the unit as top and a clock
# of its own, and proved against a reference of the unchanged unit. The
# block's job holds but for the clock and the constants, since the unit has
# core_clk alone and no scan_mode, so the control rule stays on. equiv_run
# does not fit, as it takes scan_out off the netlist, which the unit lacks.
QUEUE_TOP    = te_byte_queue
QUEUE_PERIOD = $(shell awk 'BEGIN { print $(BENCH_PERIOD) * 1000 }')

# The unit takes the sizing defines of the level, since its free-space port
# is as wide as the byte pointer. The reference step has no define option, so
# the defines reach it as a file of define lines ahead of the sources.
QUEUE_DEFINES = $(foreach define,$(RTL_DEFINES),`define $(subst =, ,$(define))\n)

# $(call unit_proof,CHECK,DIR,CHANGE) synthesizes the copy of the byte queue
# with CHANGE in DIR and runs the proof there. The verdict and the exit of
# the checker are left in DIR/verdict.txt, and only exit 0 is a proof.
define unit_proof
@rm -rf $(2)
@$(UNIT_FAULT) $(UNIT_QUEUE_SOURCE) $(3) $(2)/$(notdir $(UNIT_QUEUE_SOURCE)) --list $(RTL_LIST) --list-out $(2)/files.f \
    || { echo "$(1): FAIL: no copy of $(UNIT_QUEUE_SOURCE)"; exit 1; }

@mkdir -p $(2)/reference
@printf '$(QUEUE_DEFINES)' > $(2)/reference/defines.sv
@echo "$(1): reference of $(QUEUE_TOP) from $(RTL_LIST)$(if $(RTL_DEFINES), with $(RTL_DEFINES)), $(2)/reference"
@$(SYNTH) ref --top $(QUEUE_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(2)/reference/reference.found \
    -o $(2)/reference/reference.v $(if $(RTL_DEFINES),$(2)/reference/defines.sv) $(RTL) > $(2)/reference/reference.log 2>&1 \
    || { tail -20 $(2)/reference/reference.log; echo "$(1): FAIL: no reference of $(QUEUE_TOP)"; exit 1; }

@echo "create_clock -name core_clk -period $(QUEUE_PERIOD) [get_ports core_clk]" > $(2)/$(QUEUE_TOP).sdc
@echo "$(1): synthesis of the copy, $(2)/synth"
@RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl $(2)/synth $(2)/files.f $(THREADS) $(QUEUE_TOP) $(2)/$(QUEUE_TOP).sdc > $(2)/synth.log 2>&1 \
    || { tail -20 $(2)/synth.log; echo "$(1): FAIL: synthesis of the copy"; exit 1; }

@mkdir -p $(2)/proof/in
@cp $(2)/reference/reference.v $(2)/reference/reference.v.boxes $(2)/proof/in/
@cp -r $(2)/synth/stages $(2)/proof/in/stages
@cp $(2)/synth/$(QUEUE_TOP).v $(2)/proof/in/netlist.v
@{ sed -e 's/@DESIGN@/$(QUEUE_TOP)/' -e "s/^clock: .*/clock: ['core_clk']/" \
      -e 's/^constants: .*/constants: {scan_en: 0}/' -e '/^control_rule:/d' tools/equiv/job.yaml; \
  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
  echo "$(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(2)/proof/job.yaml
@test "$$(grep -cxF -e "verilog_design1_top: '$(QUEUE_TOP)'" -e "verilog_design2_top: '$(QUEUE_TOP)'" \
          -e "clock: ['core_clk']" -e "constants: {scan_en: 0}" $(2)/proof/job.yaml)" = 4 \
    || { echo "$(1): FAIL: tools/equiv/job.yaml no longer has the top, clock and constants lines"; exit 1; }

@echo "$(1): proof of the copy, $(2)/proof"
@cd $(2)/proof && cd "$$(pwd -P)" || exit 1; start=$$(date +%s); \
    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> run.log
@{ grep -h "Verdict:" $(2)/proof/run.log | tail -1 | sed 's/^.*Verdict:/Verdict:/'; tail -1 $(2)/proof/run.log; } > $(2)/verdict.txt
@cat $(2)/verdict.txt
endef

mutant_proof:
	$(call check_inputs,mutant_proof,$(RTL_LIST) $(RTL) tools/synth.tcl tools/equiv/job.yaml $(EQUIV_LIBS))
	@test -n "$(UNIT_QUEUE_SOURCE)" || { echo "mutant_proof: FAIL: $(RTL_LIST) names no te_byte_queue.sv"; exit 1; }
	$(call unit_proof,mutant_proof,$(SURVIVOR_21_DIR),$(SURVIVOR_21_CHANGE))
	@tail -1 $(SURVIVOR_21_DIR)/verdict.txt | grep -qx "wall [0-9]* s, exit 0" \
	    || { tail -15 $(SURVIVOR_21_DIR)/proof/run.log; echo "mutant_proof: FAIL: survivor 21 not proved, '$$(tail -1 $(SURVIVOR_21_DIR)/verdict.txt)'"; exit 1; }
	@echo "mutant_proof: PASS: $(QUEUE_TOP) with survivor 21 is equal to the RTL unit, $$(tail -1 $(SURVIVOR_21_DIR)/verdict.txt)"

mutant_proof_fail_once:
	$(call check_inputs,mutant_proof_fail_once,$(RTL_LIST) $(RTL) tools/synth.tcl tools/equiv/job.yaml $(EQUIV_LIBS))
	@test -n "$(UNIT_QUEUE_SOURCE)" || { echo "mutant_proof_fail_once: FAIL: $(RTL_LIST) names no te_byte_queue.sv"; exit 1; }
	$(call unit_proof,mutant_proof_fail_once,$(QUEUE_FAULT_DIR),$(QUEUE_FAULT_CHANGE))
	@tail -1 $(QUEUE_FAULT_DIR)/verdict.txt | grep -qx "wall [0-9]* s, exit 1" \
	    || { tail -15 $(QUEUE_FAULT_DIR)/proof/run.log; echo "mutant_proof_fail_once: FAIL: the fault copy ended with '$$(tail -1 $(QUEUE_FAULT_DIR)/verdict.txt)', not exit 1"; exit 1; }
	@echo "mutant_proof_fail_once: PASS: the fault copy of $(QUEUE_TOP) differs from the RTL unit, $$(tail -1 $(QUEUE_FAULT_DIR)/verdict.txt)"
