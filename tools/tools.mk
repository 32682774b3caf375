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

# Thread options: the simulator takes a flag, the equivalence job a key
SIM_THREADS   = --threads $(THREADS)
EQUIV_THREADS = threads: $(THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS  = $(RTL_LIST) $(RTL) $(SDC) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence and own checks
# ----------------------------------------------------------------------------
-include tools/equiv.mk
-include tools/checks.mk
