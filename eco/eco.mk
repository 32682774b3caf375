# ============================================================================
# eco.mk : Release 2.2 sources, metal-only stage and sign-off
# ============================================================================

.PHONY: eco_src eco_synth

ECO_BUILD   ?= build/$(DESIGN)_eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/patches/*.patch))
ECO_DESIGN   = $(ECO_SRC)/design.json
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f

eco_src: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------
# The released rtl/, tb/, model/ and design description stay untouched. The
# copy takes the patch series in order, and its file lists and design
# description point into the copy, relative to the project's root.
ECO_SOURCES = design.json $(shell find rtl tb model -type f | sort) $(ECO_PATCHES) eco/eco.mk

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES),$(ECO_SRC))

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's%^\(rtl\|tb\|model\)/%$(ECO_SRC)/\1/%' $(ECO_SRC)/rtl/files.f $(ECO_SRC)/tb/files.f
	sed -i -e 's%"\(rtl\|tb\|model\)/%"$(ECO_SRC)/\1/%g' $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
# Only for the proofs: the layout of release 2.2 is the release 2.1 database
# changed in metal, not a layout of this netlist
-include tools/eco.mk

eco_synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Terms of the change on the base layout
# ----------------------------------------------------------------------------
# Nets of the release 2.1 final netlist that carry each term, found by value
# signatures
.PHONY: eco_terms eco_layout

ECO_TERMS     = $(ECO_BUILD)/eco_terms.tsv
ECO_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_TERM_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                    $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
                $(ECO_LIB_DIR)/fakeregfile_128x64.lib

eco_terms: $(ECO_TERMS)

$(ECO_TERMS): $(BUILD)/6_final.v eco/find_terms.py
	@mkdir -p $(@D)
	python3 eco/find_terms.py --netlist $(BUILD)/6_final.v $(addprefix --lib ,$(ECO_TERM_LIBS)) \
	    --output $@ > $(ECO_BUILD)/eco_terms.log || { cat $(ECO_BUILD)/eco_terms.log; exit 1; }
	@grep "nets$$" $(ECO_BUILD)/eco_terms.log

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------
# The release 2.1 final database, which make rebuilds byte for byte, with the
# spares wired in and the touched nets routed again; a final stage of its own
ECO_LAYOUT_ODB    = $(ECO_BUILD)/6_final.odb
ECO_LAYOUT_FILES  = $(addprefix $(ECO_BUILD)/6_final,.def .gds .v .lef .sdc _shift.sdc _slow.spef _fast.spef) \
                    $(ECO_BUILD)/scan_chains.tsv $(ECO_BUILD)/scan_order.tsv $(ECO_BUILD)/eco_edits.tsv
ECO_LAYOUT_INPUTS = $(ECO_TERMS) $(SDC) $(FLOW_COMMON) flow/merge_gds.py eco/metal_eco.tcl

eco_layout: $(ECO_LAYOUT_ODB)

$(ECO_BUILD)/layout.sha256: $(ECO_TERMS) FORCE
	$(call content_stamp,$(ECO_LAYOUT_INPUTS),$(PNR_VERSION))

$(ECO_LAYOUT_ODB) $(ECO_LAYOUT_FILES) &: $(ECO_BUILD)/layout.sha256 $(FINAL_ODB)
	$(call run_stage,eco/metal_eco.tcl,$(ECO_BUILD)/metal_eco.log,FLOW_ECO_BUILD=$(ECO_BUILD))
	@grep -h "^New register\|^Metal ECO\|^Router violations\|^Every net\|^Wiring faults" $(ECO_BUILD)/metal_eco.log
