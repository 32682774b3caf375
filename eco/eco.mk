# ============================================================================
# eco.mk : Release 1.1 sources, ECO stage and sign-off
# ============================================================================

.PHONY: eco_src eco_synth eco_layout eco_frozen eco_equiv eco_own_checks eco_views eco_handoff eco_handoff_reports eco_picture eco_check_floorplan

ECO_BUILD   ?= build/$(DESIGN)_eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(sort $(wildcard eco/patches/*.patch))
ECO_DESIGN   = $(ECO_SRC)/design.json
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f

eco_src: $(ECO_DESIGN)

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------
# The released rtl/, tb/ and model/ stay untouched. The copy takes the patch
# series in order, and its file lists and design description point into the
# copy, relative to the project's root.
ECO_SOURCES = design.json $(shell find rtl tb model -type f | sort) $(ECO_PATCHES) eco/eco.mk

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_SOURCES),$(ECO_SRC))

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i -e 's%^\(rtl\|tb\|model\)/%$(ECO_SRC)/\1/%' $(ECO_SRC)/rtl/files.f $(ECO_SRC)/tb/files.f
	sed -e 's%"\(rtl\|tb\|model\)/%"$(ECO_SRC)/\1/%g' design.json > $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
-include tools/eco.mk

eco_synth: $(ECO_SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Patch of the routed block
# ----------------------------------------------------------------------------
# The difference of the two netlists, as cells to add and pins to reconnect
# on the released layout, with a report of the changed endpoints
ECO_EDITS     = $(ECO_BUILD)/eco_edits.tcl
ECO_DIFF      = $(ECO_BUILD)/eco_diff.txt
ECO_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_DIFF_LIBS = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                    $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
                $(ECO_LIB_DIR)/fakeregfile_128x64.lib

$(ECO_EDITS) $(ECO_DIFF) &: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(BUILD)/6_final.def eco/netlist_diff.py
	python3 eco/netlist_diff.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	    --layout-def $(BUILD)/6_final.def $(addprefix --lib ,$(ECO_DIFF_LIBS)) \
	    --tcl $(ECO_EDITS) --report $(ECO_DIFF)

# The patched block with its GDS, netlist, parasitics and scan chains
ECO_LAYOUT_ODB    = $(ECO_BUILD)/6_final.odb
ECO_LAYOUT_FILES  = $(addprefix $(ECO_BUILD)/6_final,.def .gds .v .lef .sdc _shift.sdc _slow.spef _fast.spef) \
             $(ECO_BUILD)/scan_chains.tsv $(ECO_BUILD)/scan_order.tsv $(ECO_BUILD)/eco_changes.txt
ECO_LAYOUT_INPUTS = $(ECO_EDITS) $(SDC) $(FLOW_COMMON) flow/merge_gds.py eco/functional_eco.tcl

eco_layout: $(ECO_LAYOUT_ODB)

# The own checks run make again with BUILD set to the ECO build, where the
# released flow's rules already name these files; the ECO rules stand only
# in the outer run
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO_BUILD)/layout.sha256: $(ECO_EDITS) FORCE
	$(call content_stamp,$(ECO_LAYOUT_INPUTS),$(PNR_VERSION))

$(ECO_LAYOUT_ODB) $(ECO_LAYOUT_FILES) &: $(ECO_BUILD)/layout.sha256 $(FINAL_ODB)
	$(call run_stage,eco/functional_eco.tcl,$(ECO_BUILD)/eco.log,FLOW_ECO_BUILD=$(ECO_BUILD))
	@grep -h "^ECO netlist\|^ECO fill\|^ECO routing\|^Router violations\|^Every net\|^ECO final, worst" $(ECO_BUILD)/eco.log
endif

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# Written from the ECO's list of changes; the sign-off compares the committed
# copy in signoff/ with this one
ECO_FROZEN = $(ECO_BUILD)/frozen.toml

eco_frozen: $(ECO_FROZEN)

$(ECO_FROZEN): $(ECO_BUILD)/eco_changes.txt eco/frozen_table.py
	python3 eco/frozen_table.py --changes $< --start '$$build/6_final.def' --output $@

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
# The checks of the released layout, pointed at the ECO build and the patched
# bench, with the released register file LEF. The ECO keeps the released
# placement, whose own check stands at release 1.0, so the floorplan and scan
# rules are checked on the ECO's routed database alone.
ECO_OWN_CHECKS = xcheck scan_check vt_check eco_check_floorplan clock_report crossing_skew

eco_own_checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory own_checks BUILD=$(ECO_BUILD) MACRO_LEF=$(MACRO_LEF) \
	    CHECKS_DIR=build/checks/eco XCHECK_RTL_LIST=$(ECO_RTL_LIST) \
	    XCHECK_TB_LIST=$(ECO_SRC)/tb/files.f OWN_CHECKS="$(ECO_OWN_CHECKS)" THREADS=$(THREADS)

eco_check_floorplan:
	$(FLOW_ENV) FLOW_CHECK_DB=$(BUILD)/6_final.odb $(PNR) -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------------
# Timing views of the ECO layout, one session a corner as for the released
# one, then the hand-off folder, its checks and the two reports from the ECO
# build; RUN names the sign-off run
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

# Picture of the release 1.1 layout for the README
eco_picture: $(ECO_BUILD)/6_final.def flow/draw.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=runs/$(DESIGN)_layout.png \
	    FLOW_IMAGE_WIDTH=640 FLOW_IMAGE_SIGNALS=false $(OPENROAD) -no_init -exit flow/draw.tcl \
	    > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
