# ============================================================================
# eco.mk : Synthesis and equivalence of the release 2.2 sources
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The same script and settings as the released netlist, so that every
# register keeps its name and unchanged logic maps as before
ECO_SYNTH_DIR     = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_SRC)/inputs.sha256 $(SDC) tools/synth.tcl,$(SYNTH_VERSION))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_RTL_LIST) $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist and the patched RTL
# ----------------------------------------------------------------------------
# The proof of tools/equiv.mk, with the patched sources as reference and the
# stages of their synthesis as hints, since the ECO keeps every register name
ECO_EQUIV_DIR       = $(EQUIV_DIR)/eco
ECO_EQUIV_REFERENCE = $(ECO_EQUIV_DIR)/reference/reference.v
ECO_EQUIV_FINAL     = $(ECO_BUILD)/6_final.v

$(ECO_EQUIV_DIR)/reference/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_SRC)/inputs.sha256 tools/equiv.mk tools/eco.mk,$(SYNTH_VERSION) $(EQUIV_LIBS))

$(ECO_EQUIV_REFERENCE): $(ECO_EQUIV_DIR)/reference/inputs.sha256
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/reference.found -o $@ $$(sed -e 's|//.*||' -e 's|#.*||' -e '/^+incdir+/d' $(ECO_RTL_LIST)) \
	    > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

$(ECO_EQUIV_DIR)/final/inputs.sha256: $(ECO_EQUIV_REFERENCE) $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_FINAL) FORCE
	$(call content_stamp,$(ECO_EQUIV_REFERENCE) $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_FINAL) $(EQUIV_SCRIPTS) tools/eco.mk,$(EQUIV_SETTINGS))

$(ECO_EQUIV_DIR)/final/pass: $(ECO_EQUIV_DIR)/final/inputs.sha256
	$(call equiv_run,$(ECO_EQUIV_FINAL),$(ECO_EQUIV_REFERENCE),$(ECO_SYNTH_DIR)/stages)

eco_equiv: $(ECO_EQUIV_DIR)/final/pass
	@echo "eco_equiv: proved $$(head -1 $< | cut -d' ' -f1), $$(grep -h '^wall' $<)"

# ----------------------------------------------------------------------------
# Release 2.2 final netlist against release 2.1
# ----------------------------------------------------------------------------
-include tools/eco_equiv.mk
-include tools/eco_bench.mk
