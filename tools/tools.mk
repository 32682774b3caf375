# ============================================================================
# tools.mk : Tool commands and the synthesis rule
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH   = gatesyn
PNR     = laypnr -no_splash -threads $(THREADS)
SIM     = poppy
EQUIV   = eqcheck
SIGNOFF = signoff

# Router's own command variants, sourced by every layout stage
FLOW_TOOL_HOOKS = tools/hooks/flow.tcl

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION   = $(shell laypnr --version)

# The bench runs at the first clock's period, as sign-off runs it, and
# with the level's sizing defines
BENCH_PERIOD ?= 0.5333
SIM_DEFINES   = $(addprefix -D,$(RTL_DEFINES))

# Thread options: the simulator takes a flag, the equivalence job a key
SIM_THREADS   = --threads $(THREADS)
EQUIV_THREADS = threads: $(THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  = $(RTL_LIST) $(RTL) $(SDC) tools/synth.tcl $(DESIGN_FILE)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(RTL_DEFINES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	RTL_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(THREADS) \
	    $(TOP) constraints/$(DESIGN).sdc > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Census by unit
# ----------------------------------------------------------------------------
# Both levels synthesized with the unit borders kept, outside the flow, and
# the table of instances, registers and area by unit from their reports
CENSUS_DIR   = build/synth_units
LITE_FILE  = designs/joigny_te_lite.json
LITE_DEFINES = $(shell python3 scripts/level_settings.py $(LITE_FILE) defines)

.PHONY: synth_units
synth_units:
	@mkdir -p $(CENSUS_DIR)/joigny_te_lite $(CENSUS_DIR)/joigny_te
	SYNTH_KEEP_UNITS=1 RTL_DEFINES="$(LITE_DEFINES)" $(SYNTH) tools/synth.tcl $(CENSUS_DIR)/joigny_te_lite \
	    $(RTL_LIST) $(THREADS) joigny_te_lite constraints/joigny_te_lite.sdc > $(CENSUS_DIR)/joigny_te_lite/synth.log 2>&1
	SYNTH_KEEP_UNITS=1 $(SYNTH) tools/synth.tcl $(CENSUS_DIR)/joigny_te \
	    $(RTL_LIST) $(THREADS) joigny_te constraints/joigny_te.sdc > $(CENSUS_DIR)/joigny_te/synth.log 2>&1
	python3 scripts/synth_units.py \
	    $(CENSUS_DIR)/joigny_te_lite/cells.txt $(CENSUS_DIR)/joigny_te_lite/joigny_te_lite.v $(CENSUS_DIR)/joigny_te_lite/registers.tsv \
	    $(CENSUS_DIR)/joigny_te/cells.txt $(CENSUS_DIR)/joigny_te/joigny_te.v $(CENSUS_DIR)/joigny_te/registers.tsv

# ----------------------------------------------------------------------------
# Equivalence and own checks
# ----------------------------------------------------------------------------
-include tools/equiv.mk
-include tools/checks.mk
-include tools/units.mk
-include tools/lite_tests.mk
-include tools/compare.mk
-include tools/lite_checks.mk
-include tools/reset_tests.mk
-include tools/reset_faults.mk
-include tools/status_cases.mk

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------
# Every command and module that the build and the integration steps use,
# each named on a line of its own when it is missing
CHECKED_COMMANDS = $(SYNTH) laypnr $(SIM) $(EQUIV) $(SIGNOFF) openroad verilator sha256sum timeout gzip
PYTHON_EXE ?= python3

.PHONY: check_tools
check_tools:
	@missing=0; \
	for command in $(CHECKED_COMMANDS); do \
	    if command -v $$command > /dev/null; then echo "found    $$command"; \
	    else echo "MISSING  $$command: not on PATH"; missing=$$((missing + 1)); fi; \
	done; \
	if $(PYTHON_EXE) -c "import klayout.db" 2> /dev/null; then echo "found    klayout.db in $(PYTHON_EXE)"; \
	else echo "MISSING  klayout.db: $(PYTHON_EXE) cannot import it (set PYTHON_EXE)"; missing=$$((missing + 1)); fi; \
	if [ -d "$(FLOW_HOME)/platforms/asap7" ]; then echo "found    kit in $(FLOW_HOME)/platforms/asap7"; \
	else echo "MISSING  kit: $(FLOW_HOME)/platforms/asap7 (set FLOW_HOME)"; missing=$$((missing + 1)); fi; \
	test $$missing -eq 0 || { echo "check_tools: FAIL: $$missing missing"; exit 1; }
