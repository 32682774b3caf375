# ============================================================================
# reports.mk : Hand-off reports of the routed block
# ============================================================================

.PHONY: handoff_reports exceptions_report crossing_skew

REPORTS_DIR    ?= $(BUILD)/reports
REPORT_THREADS ?= 2
REPORT_MODES   ?= func shift capture
SKEW_CORNERS   ?= slow fast
SKEW_BOUND     ?= 60
SIGNOFF_RECORD ?= runs/signoff.csv
LAYOUT         ?=

EXCEPTION_RUNS = $(addprefix exceptions_,$(REPORT_MODES))
SKEW_RUNS      = $(addprefix crossing_skew_,$(SKEW_CORNERS))
REPORT_ENV     = FLOW_REPORTS=$(REPORTS_DIR) FLOW_LAYOUT=$(LAYOUT)

.PHONY: $(EXCEPTION_RUNS) $(SKEW_RUNS)

# The reports read the layout in $(BUILD) as it stands. They name none of its
# files as prerequisites, because those rules would rerun every stage whose
# inputs changed since the layout was built.
handoff_reports exceptions_report crossing_skew $(EXCEPTION_RUNS) $(SKEW_RUNS): \
    override THREADS = $(REPORT_THREADS)

# One session at a time keeps the reports within their thread count
.NOTPARALLEL: handoff_reports exceptions_report crossing_skew

handoff_reports: exceptions_report crossing_skew gate_slack

# ----------------------------------------------------------------------------
# Timing exceptions, one mode a session at the slow corner
# ----------------------------------------------------------------------------
exceptions_report: $(EXCEPTION_RUNS)
	$(call run_stage,scripts/exceptions_report.tcl,$(REPORTS_DIR)/exceptions_summary.log,\
	    $(REPORT_ENV) FLOW_MODE=summary FLOW_RECORD=$(SIGNOFF_RECORD))
	@cat $(REPORTS_DIR)/exceptions_summary.rpt

$(EXCEPTION_RUNS): exceptions_%:
	@mkdir -p $(REPORTS_DIR)
	$(call run_stage,scripts/exceptions_report.tcl,$(REPORTS_DIR)/exceptions_$*.log,\
	    $(REPORT_ENV) FLOW_MODE=$* FLOW_CORNER=slow)

# ----------------------------------------------------------------------------
# Crossing skew, one corner a session
# ----------------------------------------------------------------------------
crossing_skew: $(SKEW_RUNS)
	$(call run_stage,scripts/crossing_skew.tcl,$(REPORTS_DIR)/crossing_skew_summary.log,\
	    $(REPORT_ENV) FLOW_CORNER=summary FLOW_CORNERS="$(SKEW_CORNERS)" FLOW_SKEW_BOUND=$(SKEW_BOUND))
	@cat $(REPORTS_DIR)/crossing_skew_summary.rpt

$(SKEW_RUNS): crossing_skew_%:
	@mkdir -p $(REPORTS_DIR)
	$(call run_stage,scripts/crossing_skew.tcl,$(REPORTS_DIR)/crossing_skew_$*.log,\
	    $(REPORT_ENV) FLOW_CORNER=$* FLOW_SKEW_BOUND=$(SKEW_BOUND))

# ----------------------------------------------------------------------------
# Enable slack of the register clock gates, one corner a session
# ----------------------------------------------------------------------------
GATE_SLACK_RUNS = $(addprefix gate_slack_,$(SKEW_CORNERS))

# Register clock gates of each level, spares, divider and bank gates left out
REGISTER_GATES_joigny_te      = 93
REGISTER_GATES_joigny_te_lite = 36
REGISTER_GATES               ?= $(REGISTER_GATES_$(DESIGN))

.PHONY: gate_slack $(GATE_SLACK_RUNS)
gate_slack $(GATE_SLACK_RUNS): override THREADS = $(REPORT_THREADS)

gate_slack: $(GATE_SLACK_RUNS)

$(GATE_SLACK_RUNS): gate_slack_%:
	@mkdir -p $(REPORTS_DIR)
	$(call run_stage,scripts/gate_slack.tcl,$(REPORTS_DIR)/gate_slack_$*.log,FLOW_CORNER=$* FLOW_GATE_COUNT=$(REGISTER_GATES))
	@grep -v "^\[\|^read \|^generated-by" $(REPORTS_DIR)/gate_slack_$*.log | tail -1

# ----------------------------------------------------------------------------
# Setup slack by unit at the slow corner, func mode
# ----------------------------------------------------------------------------
.PHONY: slack_units
slack_units: override THREADS = $(REPORT_THREADS)

slack_units:
	@mkdir -p $(REPORTS_DIR)
	$(call run_stage,scripts/slack_units.tcl,$(REPORTS_DIR)/slack_units.log,$(REPORT_ENV))
	@cat $(REPORTS_DIR)/slack_units.rpt
