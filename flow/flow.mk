# ============================================================================
# flow.mk : Layout stages of the block
# ============================================================================

.PHONY: floorplan place spares clock route eco final views clock_report check_floorplan spare_check

FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/$(DESIGN)/setup.tcl $(FLOW_TOOL_HOOKS)
FLOW_SDC    = constraints/$(DESIGN).sdc
MACRO_LEF   = $(BUILD)/kit/fakeregfile_128x64.lef
FLOW_ENV    = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(SYNTH_NETLIST) \
              FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS) FLOW_MACRO_LEF=$(MACRO_LEF) \
              FLOW_HOOKS=$(FLOW_TOOL_HOOKS) FLOW_SETUP=flow/$(DESIGN)/setup.tcl
OPENROAD   ?= openroad

FLOORPLAN_ODB = $(BUILD)/2_floorplan.odb
PLACE_ODB     = $(BUILD)/3_place.odb
PLACE_DEF     = $(BUILD)/3_place.def
PLACE_IMAGE   = $(BUILD)/3_place.png

floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB) $(PLACE_IMAGE)

# $(call run_stage,SCRIPT,LOG[,VARIABLES]) runs one stage script, with more
# environment variables if given, and shows the end of its log when it fails.
define run_stage
	$(FLOW_ENV) $(3) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Register file LEF
# ----------------------------------------------------------------------------
# Run-time copy of the kit's LEF with the M4 supply pins 48 nm shorter at
# each end, 72 nm from the signal pins (see flow/joigny_te/setup.tcl)
KIT_MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(MACRO_LEF): $(KIT_MACRO_LEF) flow/flow.mk
	@mkdir -p $(@D)
	sed -e 's/RECT 0\.048 \([0-9.]*\) 8\.312 /RECT 0.096 \1 8.264 /' $< > $@
	@! grep -q "RECT 0.048 [0-9.]* 8.312 " $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(MACRO_LEF) $(FLOW_COMMON) flow/$(DESIGN)/floorplan.tcl

$(BUILD)/floorplan.sha256: $(SYNTH_NETLIST) $(MACRO_LEF) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION) $(FLOW_HOME))

$(FLOORPLAN_ODB): $(BUILD)/floorplan.sha256
	$(call run_stage,flow/$(DESIGN)/floorplan.tcl,$(BUILD)/2_floorplan.log)
	@grep -A10 "^Outline derivation" $(BUILD)/2_floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_INPUTS = $(SDC) $(FLOW_COMMON) flow/$(DESIGN)/place.tcl

$(BUILD)/place.sha256: FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PNR_VERSION))

$(PLACE_ODB) $(PLACE_DEF) &: $(BUILD)/place.sha256 $(FLOORPLAN_ODB)
	$(call run_stage,flow/$(DESIGN)/place.tcl,$(BUILD)/3_place.log)
	@sed -n "/^Setup at the slow corner/,/^Utilization over the /p" $(BUILD)/3_place.log | grep -v "^wrote"

$(PLACE_IMAGE): $(PLACE_DEF) flow/draw.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/draw.tcl \
	    > $(BUILD)/3_place_image.log 2>&1 || { tail -20 $(BUILD)/3_place_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARES_ODB    = $(BUILD)/3_spares.odb
SPARES_DEF    = $(BUILD)/3_spares.def
SPARES_INPUTS = $(FLOW_COMMON) flow/$(DESIGN)/spares.tcl

spares: $(SPARES_ODB)

$(BUILD)/spares.sha256: FORCE
	$(call content_stamp,$(SPARES_INPUTS),$(PNR_VERSION))

$(SPARES_ODB) $(SPARES_DEF) &: $(BUILD)/spares.sha256 $(PLACE_ODB)
	$(call run_stage,flow/$(DESIGN)/spares.tcl,$(BUILD)/3_spares.log)
	@grep -h "^Spare clusters\|^Registers:\|^Regions with\|^Utilization" $(BUILD)/3_spares.log

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
CLOCK_ODB    = $(BUILD)/4_cts.odb
CLOCK_INPUTS = $(SDC) $(FLOW_COMMON) flow/$(DESIGN)/clock.tcl

clock: $(CLOCK_ODB)

$(BUILD)/clock.sha256: FORCE
	$(call content_stamp,$(CLOCK_INPUTS),$(PNR_VERSION))

$(CLOCK_ODB): $(BUILD)/clock.sha256 $(SPARES_ODB)
	$(call run_stage,flow/$(DESIGN)/clock.tcl,$(BUILD)/4_cts.log)
	@sed -n "/^Mean latency/,/^  hclk/p;/^Clock tree, worst/p" $(BUILD)/4_cts.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ROUTE_ODB    = $(BUILD)/5_route.odb
ROUTE_SPEF   = $(BUILD)/5_route.spef
ROUTE_INPUTS = $(SDC) $(FLOW_COMMON) flow/$(DESIGN)/route.tcl

route: $(ROUTE_ODB)

$(BUILD)/route.sha256: FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(PNR_VERSION))

$(ROUTE_ODB) $(ROUTE_SPEF) &: $(BUILD)/route.sha256 $(CLOCK_ODB)
	$(call run_stage,flow/$(DESIGN)/route.tcl,$(BUILD)/5_route.log)
	@grep -h "^Global route, worst\|^Router violations\|^Antenna violations\|^Every net\|^Routed, worst" $(BUILD)/5_route.log

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
ECO_ODB    = $(BUILD)/5_eco.odb
ECO_INPUTS = $(SDC) $(FLOW_COMMON) flow/$(DESIGN)/eco.tcl

eco: $(ECO_ODB)

$(BUILD)/eco.sha256: FORCE
	$(call content_stamp,$(ECO_INPUTS),$(PNR_VERSION))

$(ECO_ODB): $(BUILD)/eco.sha256 $(ROUTE_ODB) $(ROUTE_SPEF)
	$(call run_stage,flow/$(DESIGN)/eco.tcl,$(BUILD)/5_eco.log)
	@grep -h "^After the ECO, worst\|^Router violations\|^Every net" $(BUILD)/5_eco.log

# ----------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ----------------------------------------------------------------------------
FINAL_ODB    = $(BUILD)/6_final.odb
FINAL_FILES  = $(addprefix $(BUILD)/6_final,.def .gds .v .lef .sdc _shift.sdc _slow.spef _fast.spef)
FINAL_VIEWS  = $(BUILD)/6_final_slow.lib $(BUILD)/6_final_fast.lib
FINAL_IMAGE  = $(BUILD)/6_final.png
FINAL_INPUTS = $(SDC) $(FLOW_COMMON) flow/$(DESIGN)/final.tcl flow/merge_gds.py

final: $(FINAL_ODB) $(FINAL_VIEWS) $(FINAL_IMAGE)
views: $(FINAL_VIEWS)

$(BUILD)/final.sha256: FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(PNR_VERSION))

$(FINAL_ODB) $(FINAL_FILES) &: $(BUILD)/final.sha256 $(ECO_ODB)
	$(call run_stage,flow/$(DESIGN)/final.tcl,$(BUILD)/6_final.log)
	@grep -h "^merge_gds\|^Final, worst\|^Utilization" $(BUILD)/6_final.log

# The views are timed without the SDC's driving cell, which would otherwise
# be counted into every arc from the clock port
VIEW_SDC = $(patsubst constraints/%,$(BUILD)/views/%,$(SDC))

$(BUILD)/views/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' $< > $@

$(BUILD)/6_final_%.lib: $(FINAL_ODB) $(BUILD)/6_final_%.spef $(VIEW_SDC) $(FLOW_COMMON) flow/$(DESIGN)/view.tcl
	$(call run_stage,flow/$(DESIGN)/view.tcl,$(BUILD)/6_final_$*_view.log,\
	    FLOW_CORNER=$* FLOW_VIEW_SDC=$(BUILD)/views/$(DESIGN).sdc)

$(FINAL_IMAGE): $(BUILD)/6_final.def flow/draw.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=800 \
	    $(OPENROAD) -no_init -exit flow/draw.tcl \
	    > $(BUILD)/6_final_image.log 2>&1 || { tail -20 $(BUILD)/6_final_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
clock_report: $(FINAL_ODB)
	$(FLOW_ENV) $(PNR) -exit scripts/clock_report.tcl > $(BUILD)/6_final_clock.rpt 2>&1; \
	    status=$$?; grep -v "^read \|^\[INFO\|^generated-by" $(BUILD)/6_final_clock.rpt; exit $$status

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The chains are stitched again by clock leaf in the clock stage, so the
# first pass reads that stage's database. A level without notch settings is
# a rectangle and has a check of its own.
FLOORPLAN_CHECK = scripts/check_floorplan$(if $(shell grep -s "^set notch_width" flow/$(DESIGN)/setup.tcl),,_rect).tcl

check_floorplan: $(CLOCK_ODB) $(FINAL_ODB)
	$(FLOW_ENV) FLOW_CHECK_DB=$(CLOCK_ODB) $(PNR) -exit $(FLOORPLAN_CHECK)
	$(FLOW_ENV) FLOW_CHECK_DB=$(FINAL_ODB) $(PNR) -exit $(FLOORPLAN_CHECK)

# ----------------------------------------------------------------------------
# Spare cell check
# ----------------------------------------------------------------------------
# A change in metal names the spares it uses in its edit list; without one
# no spare may be in use
SPARE_TABLE ?= $(BUILD)/spares.tsv
SPARE_EDITS ?=

spare_check: $(FINAL_ODB)
	$(FLOW_ENV) FLOW_CHECK_DB=$(FINAL_ODB) FLOW_SPARE_TABLE=$(SPARE_TABLE) FLOW_SPARE_EDITS=$(SPARE_EDITS) \
	    $(PNR) -exit scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Picture for the README
# ----------------------------------------------------------------------------
# Macros, cells and clock wires of the routed block, signal wires left out,
# small enough to commit
.PHONY: picture
picture: $(BUILD)/6_final.def flow/draw.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_DEF=$< FLOW_IMAGE=runs/$(DESIGN)_layout.png \
	    FLOW_IMAGE_WIDTH=640 FLOW_IMAGE_SIGNALS=false $(OPENROAD) -no_init -exit flow/draw.tcl \
	    > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	convert runs/$(DESIGN)_layout.png -colors 64 PNG8:runs/$(DESIGN)_layout.png
