# ============================================================================
# flow.mk : Layout stages of the block
# ============================================================================

.PHONY: floorplan place check_floorplan

FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/$(DESIGN)/setup.tcl
FLOW_SDC    = constraints/$(DESIGN).sdc
FLOW_ENV    = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(SYNTH_NETLIST) \
              FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS)
OPENROAD   ?= openroad

FLOORPLAN_ODB = $(BUILD)/2_floorplan.odb
PLACE_ODB     = $(BUILD)/3_place.odb
PLACE_DEF     = $(BUILD)/3_place.def
PLACE_IMAGE   = $(BUILD)/3_place.png

floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB) $(PLACE_IMAGE)

# $(call run_stage,SCRIPT,LOG) runs one stage script and shows the end of its
# log when it fails.
define run_stage
	$(FLOW_ENV) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_COMMON) flow/$(DESIGN)/floorplan.tcl

$(BUILD)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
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
	@sed -n "/^Setup at the slow corner/,/^Utilization over the L/p" $(BUILD)/3_place.log | grep -v "^wrote"

$(PLACE_IMAGE): $(PLACE_DEF) flow/draw.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/draw.tcl \
	    > $(BUILD)/3_place_image.log 2>&1 || { tail -20 $(BUILD)/3_place_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
check_floorplan: $(PLACE_ODB)
	$(FLOW_ENV) $(PNR) -exit scripts/check_floorplan.tcl
