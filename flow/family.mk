# ============================================================================
# family.mk : Checks of both levels' hand-off views together
# ============================================================================

.PHONY: name_check family_checks family_names family_merge family_link \
        family_checks_fail_once family_old_views exceptions_record_fail_once

FAMILY_DIR       ?= build/family
FAMILY_LEVELS     = joigny_te joigny_te_lite
FAMILY_TOP        = joigny_te_family
FAMILY_THREADS   ?= 2
FAMILY_FAIL_DIR  ?= $(FAMILY_DIR)/fail_once
FAMILY_OLD_VIEWS ?= $(FAMILY_FAIL_DIR)/old_views

family_views = build/$(1)/handoff
family_def   = build/$(1)/6_final.def
family_gds   = build/$(1)/handoff/$(1).gds

name_check family_checks family_names family_merge family_link family_checks_fail_once \
    exceptions_record_fail_once: override THREADS = $(FAMILY_THREADS)

# Lines of a layout session's log that the rules show
LINK_LINES = ^ok:\|^FAIL:\|^LINK\|^Top netlist\|^Linked\|^Clock\|^Timing at\|^Paths in

# $(call family_step,STEP,COMMAND,LOG,PASS LINE[,SHOWN LINES]) runs one step,
# shows its log, and passes only on exit 0 with its pass line in the log,
# so that a crash or a missing file always fails
define family_step
	@mkdir -p $(dir $(strip $(3)))
	@$(2) > $(strip $(3)) 2>&1; \
	status=$$?; \
	grep -h "$(or $(5),.)" $(strip $(3)); \
	if [ $$status -ne 0 ] || ! grep -q "$(strip $(4))" $(strip $(3)); then \
	    grep -q "FAIL" $(strip $(3)) || tail -20 $(strip $(3)); \
	    echo "$(1): FAIL: exit $$status, log $(strip $(3))"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Name check of one level
# ----------------------------------------------------------------------------
name_check:
	$(call family_step,name_check,$(PYTHON_EXE) scripts/check_names.py \
	    --level $(DESIGN) $(HANDOFF_DIR) $(BUILD)/6_final.def,$(FAMILY_DIR)/name_check_$(DESIGN).log,^NAMES PASS: $(DESIGN))

# ----------------------------------------------------------------------------
# Both levels: names, GDS merge, one timing session
# ----------------------------------------------------------------------------
FAMILY_NAME_ARGS = $(foreach level,$(FAMILY_LEVELS),\
                       --level $(level) $(call family_views,$(level)) $(call family_def,$(level)))
FAMILY_LINK_ENV  = $(FLOW_ENV) FAMILY_LEVELS="$(FAMILY_LEVELS)" FAMILY_TOP=$(FAMILY_TOP)

family_checks: family_link
	@echo "family_checks: PASS: names, merge and link of $(FAMILY_LEVELS)"

family_names:
	$(call family_step,family_names,$(PYTHON_EXE) scripts/check_names.py $(FAMILY_NAME_ARGS),\
	    $(FAMILY_DIR)/names.log,^NAMES PASS: $(word 1,$(FAMILY_LEVELS)) and $(word 2,$(FAMILY_LEVELS)))

family_merge: family_names
	$(call family_step,family_merge,$(PYTHON_EXE) scripts/merge_levels.py merge \
	    --gds $(foreach level,$(FAMILY_LEVELS),$(call family_gds,$(level))) --top $(FAMILY_TOP) \
	    --output $(FAMILY_DIR)/$(FAMILY_TOP).gds,$(FAMILY_DIR)/merge.log,^MERGE PASS,^[^ ]\|DIFFER)

family_link: family_merge | $(MACRO_LEF)
	$(call family_step,family_link,$(FAMILY_LINK_ENV) FAMILY_DIR=$(FAMILY_DIR)/link \
	    FAMILY_VIEWS="$(foreach level,$(FAMILY_LEVELS),$(call family_views,$(level)))" \
	    $(PNR) -exit scripts/link_levels.tcl,$(FAMILY_DIR)/link.log,^LINK PASS,$(LINK_LINES))

# ----------------------------------------------------------------------------
# Each step on views of the derivative's older name
# ----------------------------------------------------------------------------
# Before release 4.1 the derivative's views named it joigny_te. Such views
# are made here from the current ones unless FAMILY_OLD_VIEWS names a folder
# that holds them (files joigny_te_lite.* and 6_final.def).
OLD_TEXT_VIEWS = .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc _capture.sdc
OLD_SOURCE     = $(call family_views,joigny_te_lite)

family_old_views:
ifeq ($(FAMILY_OLD_VIEWS),$(FAMILY_FAIL_DIR)/old_views)
	@echo "family_checks_fail_once: no views of the older name here, so they are made in" \
	    "$(FAMILY_OLD_VIEWS) from $(OLD_SOURCE), with joigny_te_lite renamed joigny_te"
	@rm -rf $(FAMILY_OLD_VIEWS) && mkdir -p $(FAMILY_OLD_VIEWS)
	@for suffix in $(OLD_TEXT_VIEWS); do \
	    test -r $(OLD_SOURCE)/joigny_te_lite$$suffix || { echo "family_old_views: FAIL: cannot read $(OLD_SOURCE)/joigny_te_lite$$suffix"; exit 1; }; \
	    sed 's/joigny_te_lite/joigny_te/g' $(OLD_SOURCE)/joigny_te_lite$$suffix > $(FAMILY_OLD_VIEWS)/joigny_te_lite$$suffix || exit 1; \
	done
	@test -r $(call family_def,joigny_te_lite) || { echo "family_old_views: FAIL: cannot read $(call family_def,joigny_te_lite)"; exit 1; }
	@sed 's/joigny_te_lite/joigny_te/g' $(call family_def,joigny_te_lite) > $(FAMILY_OLD_VIEWS)/6_final.def
	@$(PYTHON_EXE) scripts/merge_levels.py rename --input $(OLD_SOURCE)/joigny_te_lite.gds \
	    --old joigny_te_lite --new joigny_te --output $(FAMILY_OLD_VIEWS)/joigny_te_lite.gds
else
	@echo "family_checks_fail_once: views of the older name from $(FAMILY_OLD_VIEWS)"
endif

# The name check must fail on every item of the derivative, each naming
# joigny_te where joigny_te_lite is wanted, while joigny_te passes
OLD_NAMES_LOG = $(FAMILY_FAIL_DIR)/names.log
OLD_MERGE_LOG = $(FAMILY_FAIL_DIR)/merge.log
OLD_LINK_LOG  = $(FAMILY_FAIL_DIR)/link.log

family_checks_fail_once: family_old_views | $(MACRO_LEF)
	@mkdir -p $(FAMILY_FAIL_DIR)
	@$(PYTHON_EXE) scripts/check_names.py \
	    --level joigny_te $(call family_views,joigny_te) $(call family_def,joigny_te) \
	    --level joigny_te_lite $(FAMILY_OLD_VIEWS) $(FAMILY_OLD_VIEWS)/6_final.def > $(OLD_NAMES_LOG) 2>&1; \
	status=$$?; \
	grep -h "^FAIL\|^NAMES" $(OLD_NAMES_LOG); \
	verdict=$$(awk '$$2 == "joigny_te" { own++; if ($$1 == "ok") kept++ } \
	    $$2 == "joigny_te_lite" && $$5 == "want" { items++; old = $$6; sub(/joigny_te_lite/, "joigny_te", old); \
	        if ($$1 == "FAIL" && NF == 8 && $$8 == old) named++ } \
	    END { print (own > 0 && kept == own && items > 0 && named == items) ? "expected" : "other" }' $(OLD_NAMES_LOG)); \
	if [ $$status -eq 1 ] && [ "$$verdict" = expected ] && grep -q "^NAMES FAIL: joigny_te_lite, 0 of" $(OLD_NAMES_LOG); then \
	    echo "family_checks_fail_once: name check failed as expected: every view of the derivative names joigny_te"; \
	else \
	    echo "family_checks_fail_once: FAIL: the name check ended with exit $$status, not on the old name alone (log $(OLD_NAMES_LOG))"; exit 1; \
	fi
	@$(PYTHON_EXE) scripts/merge_levels.py merge \
	    --gds $(call family_gds,joigny_te) $(FAMILY_OLD_VIEWS)/joigny_te_lite.gds --top $(FAMILY_TOP) \
	    --output $(FAMILY_FAIL_DIR)/$(FAMILY_TOP).gds > $(OLD_MERGE_LOG) 2>&1; \
	status=$$?; \
	grep -h "^[^ ]\|DIFFER" $(OLD_MERGE_LOG); \
	if [ $$status -eq 1 ] && grep -q "^MERGE FAIL: 1 cell names with different content: joigny_te;" $(OLD_MERGE_LOG); then \
	    echo "family_checks_fail_once: merge failed as expected: two different cells named joigny_te"; \
	else \
	    echo "family_checks_fail_once: FAIL: the merge ended with exit $$status, not on joigny_te alone (log $(OLD_MERGE_LOG))"; exit 1; \
	fi
	@$(FAMILY_LINK_ENV) FAMILY_DIR=$(FAMILY_FAIL_DIR)/link FAMILY_INSTANCES=joigny_te \
	    FAMILY_VIEWS="$(call family_views,joigny_te) $(FAMILY_OLD_VIEWS)" \
	    $(PNR) -exit scripts/link_levels.tcl > $(OLD_LINK_LOG) 2>&1; \
	status=$$?; \
	grep -h "$(LINK_LINES)" $(OLD_LINK_LOG); \
	counts=0; \
	for line in "slow 2 library cells named joigny_te:" "slow 0 library cells named joigny_te_lite:" \
	            "fast 2 library cells named joigny_te:" "fast 0 library cells named joigny_te_lite:" \
	            "LEF  2 masters named joigny_te:" "LEF  0 masters named joigny_te_lite:"; do \
	    grep -q "^FAIL: $$line" $(OLD_LINK_LOG) && counts=$$((counts + 1)); \
	done; \
	if [ $$status -eq 1 ] && [ $$counts -eq 6 ] && grep -q "^Linked u_joigny_te to LEF master joigny_te " $(OLD_LINK_LOG) \
	    && grep -q "^LINK FAIL: 6 of 6 counts" $(OLD_LINK_LOG); then \
	    echo "family_checks_fail_once: link failed as expected: joigny_te alone links, twice a corner and twice in LEF, joigny_te_lite nowhere"; \
	else \
	    echo "family_checks_fail_once: FAIL: the link ended with exit $$status and $$counts of 6 expected counts (log $(OLD_LINK_LOG))"; exit 1; \
	fi
	@echo "family_checks_fail_once: PASS: each step failed on the old name for the expected reason"

# ----------------------------------------------------------------------------
# Summary of exceptions on a record of the other level alone
# ----------------------------------------------------------------------------
RECORD_DIR = $(FAMILY_DIR)/records

exceptions_record_fail_once:
	@mkdir -p $(RECORD_DIR)
	@test -r $(SIGNOFF_RECORD) || { echo "exceptions_record_fail_once: FAIL: cannot read $(SIGNOFF_RECORD)"; exit 1; }
	@for level in $(FAMILY_LEVELS); do \
	    { head -1 $(SIGNOFF_RECORD); awk -F, -v level=$$level '$$1 == level' $(SIGNOFF_RECORD); } \
	        > $(RECORD_DIR)/only_$$level.csv; \
	    test $$(wc -l < $(RECORD_DIR)/only_$$level.csv) -gt 1 \
	        || { echo "exceptions_record_fail_once: FAIL: $(SIGNOFF_RECORD) holds no row of $$level"; exit 1; }; \
	done
	@set -- $(FAMILY_LEVELS); \
	for direction in "$$1 $$2" "$$2 $$1"; do \
	    set -- $$direction; level=$$1; other=$$2; \
	    log=$(RECORD_DIR)/summary_$${level}_on_$$other.log; \
	    $(FLOW_ENV) FLOW_BUILD=build/$$level FLOW_SETUP=flow/$$level/setup.tcl FLOW_SDC=constraints/$$level.sdc \
	        FLOW_MODE=summary FLOW_RECORD=$(RECORD_DIR)/only_$$other.csv FLOW_REPORTS=$(RECORD_DIR)/$$level \
	        $(PNR) -exit scripts/exceptions_report.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -h "EXCEPTIONS FAIL" $$log; \
	    if [ $$status -ne 1 ] || ! grep -q "^EXCEPTIONS FAIL: the sign-off record .*only_$$other.csv holds no row of $$level$$" $$log; then \
	        tail -10 $$log; \
	        echo "exceptions_record_fail_once: FAIL: $$level on the rows of $$other ended with exit $$status, not for want of its rows"; exit 1; \
	    fi; \
	    echo "exceptions_record_fail_once: $$level failed as expected on a record of $$other's rows alone"; \
	done
	@echo "exceptions_record_fail_once: PASS: each level fails on the other level's rows"
