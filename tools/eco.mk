# ============================================================================
# eco.mk : Synthesis and equivalence of the release 1.1 sources
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The same script and settings as the released netlist, so that every
# register keeps its name and unchanged logic maps as before
PATCH_SYNTH_DIR     = $(ECO_BUILD)/synth
PATCH_SYNTH_NETLIST = $(PATCH_SYNTH_DIR)/$(DESIGN).v

$(PATCH_SYNTH_DIR)/inputs.sha256: $(PATCH_DESIGN) FORCE
	$(call content_stamp,$(PATCH_SRC)/inputs.sha256 $(SDC) tools/synth.tcl,$(SYNTH_VERSION))

$(PATCH_SYNTH_NETLIST): $(PATCH_SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(PATCH_SYNTH_DIR) $(PATCH_RTL_LIST) $(THREADS) > $(PATCH_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(PATCH_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(PATCH_SYNTH_DIR)/synth.log
