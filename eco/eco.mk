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
	@grep " nets, " $(ECO_BUILD)/eco_terms.log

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

# The own checks run make again with BUILD set to the ECO build, where the
# released flow's rules already name these files; the ECO rules stand only
# in the outer run
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO_BUILD)/layout.sha256: $(ECO_TERMS) FORCE
	$(call content_stamp,$(ECO_LAYOUT_INPUTS),$(PNR_VERSION))

$(ECO_LAYOUT_ODB) $(ECO_LAYOUT_FILES) &: $(ECO_BUILD)/layout.sha256 $(FINAL_ODB)
	$(call run_stage,eco/metal_eco.tcl,$(ECO_BUILD)/metal_eco.log,FLOW_ECO_BUILD=$(ECO_BUILD))
	@grep -h "^New register\|^Metal ECO\|^Router violations\|^Every net\|^Wiring faults" $(ECO_BUILD)/metal_eco.log

endif

# ----------------------------------------------------------------------------
# Own checks on the release 2.2 layout
# ----------------------------------------------------------------------------
# The checks of the released layout, pointed at the ECO build, the patched
# sources and the released register file LEF and spare table. The spares in
# use must be those of the edit list. The change keeps the released
# placement, so the floorplan and scan rules are checked on the ECO's routed
# database alone.
.PHONY: eco_own_checks eco_check_floorplan

ECO_OWN_CHECKS = xcheck scan_check vt_check eco_check_floorplan spare_check clock_report crossing_skew

eco_own_checks: $(ECO_DESIGN) $(ECO_LAYOUT_ODB)
	$(MAKE) --no-print-directory own_checks BUILD=$(ECO_BUILD) MACRO_LEF=$(MACRO_LEF) \
	    CHECKS_DIR=build/checks/eco XCHECK_RTL_LIST=$(ECO_RTL_LIST) XCHECK_TB_LIST=$(ECO_SRC)/tb/files.f \
	    SPARE_TABLE=$(BUILD)/spares.tsv SPARE_EDITS=$(ECO_BUILD)/eco_edits.tsv \
	    OWN_CHECKS="$(ECO_OWN_CHECKS)" THREADS=$(THREADS)

eco_check_floorplan:
	$(FLOW_ENV) FLOW_CHECK_DB=$(BUILD)/6_final.odb $(PNR) -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Hand-off of release 2.2
# ----------------------------------------------------------------------------
# Timing views of the ECO layout, one session a corner as for the released
# one, then the hand-off folder, its checks and the two reports from the ECO
# build; RUN names the sign-off run. The abstract is compared with release
# 2.1's, which the change must leave as it was.
.PHONY: eco_views eco_handoff eco_handoff_reports eco_lef_compare

ECO_VIEWS = $(ECO_BUILD)/6_final_slow.lib $(ECO_BUILD)/6_final_fast.lib

eco_views: $(ECO_VIEWS)

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final_%.lib: $(ECO_LAYOUT_ODB) $(VIEW_SDC) $(FLOW_COMMON) flow/$(DESIGN)/view.tcl
	$(call run_stage,flow/$(DESIGN)/view.tcl,$(ECO_BUILD)/6_final_$*_view.log,\
	    FLOW_BUILD=$(ECO_BUILD) FLOW_CORNER=$* FLOW_VIEW_SDC=$(BUILD)/views/$(DESIGN).sdc)
endif

eco_handoff: $(ECO_VIEWS)
	$(MAKE) --no-print-directory handoff handoff_checks BUILD=$(ECO_BUILD) MACRO_LEF=$(MACRO_LEF) RUN=$(RUN)

eco_handoff_reports:
	$(MAKE) --no-print-directory handoff_reports BUILD=$(ECO_BUILD) MACRO_LEF=$(MACRO_LEF) LAYOUT=$(RUN)

eco_lef_compare:
	@for file in $(BUILD)/6_final.lef $(ECO_BUILD)/6_final.lef; do \
	    test -r $$file || { echo "eco_lef_compare: FAIL: cannot read $$file"; exit 1; }; done
	@if cmp -s $(BUILD)/6_final.lef $(ECO_BUILD)/6_final.lef; then \
	    echo "eco_lef_compare: the abstracts of release 2.1 and 2.2 are equal byte for byte"; \
	else \
	    diff $(BUILD)/6_final.lef $(ECO_BUILD)/6_final.lef | head -20; \
	    echo "eco_lef_compare: FAIL: the abstract of release 2.2 differs from release 2.1's"; exit 1; \
	fi
