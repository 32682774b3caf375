# ============================================================================
# lite_checks.mk : joigny_te_lite check settings and fail-once runs
# ============================================================================

.PHONY: lite_fail_once lite_floorplan_fail_once lite_abstract_fail_once lite_vt_fail_once \
        lite_gate_slack_fail_once

VT_PLANNED_joigny_te_lite = 10

# Each run feeds one check a bad copy or a bound it cannot meet and passes
# only when the check fails on it, with the failing line expected
LITE_FAIL_DIR   = $(BUILD)/fail_once
LITE_MOVED_PORT = atb_valid

define lite_level
	@test "$(DESIGN)" = joigny_te_lite || { echo "$(1): FAIL: run it with DESIGN=joigny_te_lite"; exit 1; }
endef

lite_fail_once: lite_floorplan_fail_once lite_abstract_fail_once lite_vt_fail_once lite_gate_slack_fail_once

# ----------------------------------------------------------------------------
# Floorplan check on a copy of the final database with a pin moved
# ----------------------------------------------------------------------------
# The ATB valid pin goes from the east edge to the north end of the west
# edge, on its own layer. The chain files go beside the copy, where the
# check reads them.
LITE_FLOORPLAN_DIR = $(LITE_FAIL_DIR)/floorplan

lite_floorplan_fail_once:
	$(call lite_level,$@)
	$(call check_inputs,$@,$(FINAL_ODB) $(BUILD)/scan_order.tsv $(BUILD)/scan_chains.tsv $(FLOORPLAN_CHECK))
	@rm -rf $(LITE_FLOORPLAN_DIR) && mkdir -p $(LITE_FLOORPLAN_DIR)
	@cp $(BUILD)/scan_order.tsv $(BUILD)/scan_chains.tsv $(LITE_FLOORPLAN_DIR)/
	@$(FLOW_ENV) FLOW_CHECK_DB=$(FINAL_ODB) FLOW_MOVED_DB=$(LITE_FLOORPLAN_DIR)/6_final.odb \
	    FLOW_MOVED_PORT=$(LITE_MOVED_PORT) FLOW_MOVED_EDGE=west \
	    timeout $(CHECKS_TIMEOUT) $(PNR) -exit scripts/move_pin.tcl > $(LITE_FLOORPLAN_DIR)/move.log 2>&1 \
	    || { tail -5 $(LITE_FLOORPLAN_DIR)/move.log; echo "$@: FAIL: no moved copy"; exit 1; }
	@grep "^Moved" $(LITE_FLOORPLAN_DIR)/move.log
	@log=$(LITE_FLOORPLAN_DIR)/check.log; \
	$(FLOW_ENV) FLOW_CHECK_DB=$(LITE_FLOORPLAN_DIR)/6_final.odb timeout $(CHECKS_TIMEOUT) \
	    $(PNR) -exit $(FLOORPLAN_CHECK) > $$log 2>&1; \
	status=$$?; \
	grep "^FAIL:\|^FLOORPLAN CHECK" $$log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: $(LITE_MOVED_PORT) on M4 at .* is off the east edge on M4" $$log \
	    && grep -q "^FLOORPLAN CHECK FAILED" $$log; then \
	    echo "$@: PASS: the floorplan check fails on the copy, as it must"; \
	else \
	    tail -5 $$log; echo "$@: FAIL: exit $$status, the moved pin was not found, see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Abstract check on a copy of the hand-off LEF with a pin moved
# ----------------------------------------------------------------------------
LITE_ABSTRACT_DIR = $(LITE_FAIL_DIR)/abstract
LITE_ABSTRACT_LEF = $(LITE_ABSTRACT_DIR)/$(DESIGN).lef

lite_abstract_fail_once:
	$(call lite_level,$@)
	$(call check_inputs,$@,$(HANDOFF_LEF) $(HANDOFF_ODB) $(HANDOFF_DIR)/$(DESIGN).v)
	@rm -rf $(LITE_ABSTRACT_DIR) && mkdir -p $(LITE_ABSTRACT_DIR)
	@awk -v pin="$(LITE_MOVED_PORT)" ' \
	    $$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" { $$0 = "        RECT  0 " $$3 " 0.288 " $$5 " ;"; moved++ } \
	    $$1 == "END" && $$2 == pin { inside = 0 } \
	    { print } \
	    END { if (moved != 1) { print "moved " moved + 0 " shapes" > "/dev/stderr"; exit 1 } }' \
	    $(HANDOFF_LEF) > $(LITE_ABSTRACT_LEF) \
	    || { echo "$@: FAIL: no moved copy of $(HANDOFF_LEF)"; exit 1; }
	@echo "Moved $(LITE_MOVED_PORT) to the west edge in $(LITE_ABSTRACT_LEF)"
	@$(MAKE) --no-print-directory check_abstract ABSTRACT_LEF=$(LITE_ABSTRACT_LEF) CHECK_DIR=$(LITE_ABSTRACT_DIR) \
	    > $(LITE_ABSTRACT_DIR)/check.log 2>&1; \
	status=$$?; log=$(LITE_ABSTRACT_DIR)/check.log; \
	grep "^FAIL:\|^Abstract check" $$log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL: pin $(LITE_MOVED_PORT) on M4 at .*expected M4 on the east side" $$log \
	    && grep -q "^Abstract check: [0-9]* failures" $$log; then \
	    echo "$@: PASS: the abstract check fails on the copy, as it must"; \
	else \
	    tail -5 $$log; echo "$@: FAIL: exit $$status, the moved pin was not found, see $$log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# SLVT share against a limit and a plan under the measured share
# ----------------------------------------------------------------------------
# The bound is half the measured share, so the run fails for any layout
# with SLVT cells
LITE_VT_DIR = $(LITE_FAIL_DIR)/vt

lite_vt_fail_once:
	$(call lite_level,$@)
	$(call check_inputs,$@,$(VT_FILE))
	@rm -rf $(LITE_VT_DIR) && mkdir -p $(LITE_VT_DIR)
	@share=$$(python3 scripts/check_vt.py $(VT_FILE) --limit 100 | sed -n 's/^slvt_pct *//p'); \
	bound=$$(awk -v share="$$share" 'BEGIN { if (share + 0 > 0) printf "%.2f", share / 2 }'); \
	test -n "$$bound" || { echo "$@: FAIL: no SLVT share measured in $(VT_FILE)"; exit 1; }; \
	echo "$@: measured $$share %, bounds set to $$bound %"; \
	failed=0; \
	$(MAKE) --no-print-directory vt_check VT_LIMIT=$$bound VT_PLANNED= > $(LITE_VT_DIR)/limit.log 2>&1; \
	status=$$?; grep "^VT-CHECK" $(LITE_VT_DIR)/limit.log; \
	if [ $$status -ne 0 ] && grep -q "^VT-CHECK: FAIL: SLVT share .* above $$bound%" $(LITE_VT_DIR)/limit.log; then \
	    echo "$@: limit of $$bound % fails, as it must"; \
	else echo "$@: FAIL: exit $$status with a limit of $$bound %"; failed=1; fi; \
	$(MAKE) --no-print-directory vt_check VT_PLANNED=$$bound VT_PLAN_FAILS=1 > $(LITE_VT_DIR)/plan.log 2>&1; \
	status=$$?; grep "^VT-CHECK" $(LITE_VT_DIR)/plan.log; \
	if [ $$status -ne 0 ] && grep -q "^VT-CHECK: FAIL: SLVT share .* above the planned $$bound%" $(LITE_VT_DIR)/plan.log; then \
	    echo "$@: plan of $$bound % fails with VT_PLAN_FAILS=1, as it must"; \
	else echo "$@: FAIL: exit $$status with a plan of $$bound % and VT_PLAN_FAILS=1"; failed=1; fi; \
	test $$failed -eq 0
	@echo "$@: PASS: the SLVT check fails on a limit and on a plan under the measured share"

# ----------------------------------------------------------------------------
# Gate slack with one register clock gate more than the layout has
# ----------------------------------------------------------------------------
LITE_GATE_DIR = $(LITE_FAIL_DIR)/gate_slack

lite_gate_slack_fail_once:
	$(call lite_level,$@)
	@rm -rf $(LITE_GATE_DIR) && mkdir -p $(LITE_GATE_DIR)
	@expected=$$(($(REGISTER_GATES) + 1)); \
	$(MAKE) --no-print-directory gate_slack_slow REGISTER_GATES=$$expected REPORTS_DIR=$(LITE_GATE_DIR) \
	    > $(LITE_GATE_DIR)/check.log 2>&1; \
	status=$$?; log=$(LITE_GATE_DIR)/gate_slack_slow.log; \
	grep -h "FLOW-ERROR" $$log; \
	if [ $$status -ne 0 ] && grep -q "^FLOW-ERROR: $(REGISTER_GATES) register clock gates, the level has $$expected" $$log; then \
	    echo "$@: PASS: the gate slack report fails on $$expected expected gates, as it must"; \
	else \
	    tail -5 $(LITE_GATE_DIR)/check.log; echo "$@: FAIL: exit $$status with $$expected expected gates"; exit 1; \
	fi
