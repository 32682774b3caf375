# ============================================================================
# handoff.mk : Hand-off views of the routed block and their checks
# ============================================================================

.PHONY: handoff check_abstract check_timing_model handoff_checks

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOG  = $(HANDOFF_DIR)/log
RUN         ?=
COMMIT       = $(shell git rev-parse --short HEAD)
TREE         = $(if $(shell git status --porcelain --untracked-files=no),uncommitted changes,clean tree)

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# Copies of the layout, name for name
HANDOFF_SOURCES = 6_final.odb 6_final.gds 6_final.v 6_final_slow.lib 6_final_fast.lib \
                  6_final_slow.spef 6_final_fast.spef 6_final.sdc 6_final_shift.sdc
HANDOFF_NAMES   = $(DESIGN).odb $(DESIGN).gds $(DESIGN).v $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
                  $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
HANDOFF_COPIES  = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))

HANDOFF_ODB      = $(HANDOFF_DIR)/$(DESIGN).odb
HANDOFF_LEF      = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_CAPTURE  = $(HANDOFF_DIR)/$(DESIGN)_capture.sdc
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.tsv
HANDOFF_INPUTS   = $(SDC) $(FLOW_COMMON) flow/$(DESIGN)/handoff.tcl

# Outline that the abstract's OBS cover: a level without notch settings is
# a rectangle
OUTLINE_NAME = $(if $(shell grep -s "^set notch_width" flow/$(DESIGN)/setup.tcl),L,rectangle)

# Manifest rows: file, content, corner and mode
define HANDOFF_TABLE
$(DESIGN).odb	routed database with fill	every corner and mode
$(DESIGN).gds	layout, register files as empty cells	every corner and mode
$(DESIGN).lef	abstract, OBS over the $(OUTLINE_NAME)	every corner and mode
$(DESIGN).v	gate netlist without fill and taps	every corner and mode
$(DESIGN)_slow.lib	Liberty timing model	slow (SS), func
$(DESIGN)_fast.lib	Liberty timing model	fast (FF), func
$(DESIGN)_slow.spef	parasitics	slow (SS)
$(DESIGN)_fast.spef	parasitics	fast (FF)
$(DESIGN)_func.sdc	constraints	func
$(DESIGN)_shift.sdc	constraints	shift
$(DESIGN)_capture.sdc	constraints	capture
endef
export HANDOFF_TABLE

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error handoff: name the layout run, as in RUN=s6)
endif
endif

handoff: $(HANDOFF_MANIFEST)
	@head -1 $<
	@tail -n +2 $< | column -t -s "$$(printf '\t')"
	@$(MAKE) --no-print-directory name_check

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The layout is taken as it stands. No rule here names a layout file as a
# prerequisite, which would rebuild the layout once its scripts change. A copy
# is replaced only when its content differs, so the views written from the
# database run again only for a new one.
$(HANDOFF_COPIES) &: FORCE
	@mkdir -p $(HANDOFF_DIR)
	@set -- $(HANDOFF_NAMES); \
	for source in $(HANDOFF_SOURCES); do \
	    test -r $(BUILD)/$$source || { echo "handoff: FAIL: cannot read $(BUILD)/$$source"; exit 1; }; \
	    if ! cmp -s $(BUILD)/$$source $(HANDOFF_DIR)/$$1; then \
	        cp $(BUILD)/$$source $(HANDOFF_DIR)/$$1.new && mv -f $(HANDOFF_DIR)/$$1.new $(HANDOFF_DIR)/$$1; \
	        echo "handoff: $$1 from $(BUILD)/$$source"; \
	    fi; \
	    shift; \
	done

# ----------------------------------------------------------------------------
# Capture constraints and abstract
# ----------------------------------------------------------------------------
$(HANDOFF_LEF) $(HANDOFF_CAPTURE) &: $(HANDOFF_ODB) $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_LOG)
	$(call run_stage,flow/$(DESIGN)/handoff.tcl,$(HANDOFF_LOG)/handoff.log,FLOW_HANDOFF_DIR=$(HANDOFF_DIR))
	@grep -h "^Abstract" $(HANDOFF_LOG)/handoff.log

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF_MANIFEST): $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_CAPTURE) FORCE
	@{ printf '# run %s, commit %s (%s), layout %s\n' "$(RUN)" "$(COMMIT)" "$(TREE)" "$(BUILD)"; \
	   printf 'file\tbytes\tsha256\tcontent\tserves\trun\tcommit\n'; \
	   printf '%s\n' "$$HANDOFF_TABLE" | while IFS="$$(printf '\t')" read -r name content serves; do \
	       file=$(HANDOFF_DIR)/$$name; \
	       printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$$name" "$$(stat -c %s $$file)" \
	           "$$(sha256sum $$file | cut -d' ' -f1)" "$$content" "$$serves" "$(RUN)" "$(COMMIT)"; \
	   done; } > $@.new
	@mv -f $@.new $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each reads the hand-off folder unless given other files
CHECK_DIR        ?= $(HANDOFF_DIR)/checks
ABSTRACT_LEF     ?= $(HANDOFF_LEF)
MODEL_LIBS       ?= $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib
# Largest difference in ps between a port's slack in the view and in the flat
# block. On s6 table interpolation and the view's single pin capacitance gave
# 2.6 ps at most, and 10 ps stays under the 18.75 ps setup uncertainty of
# core_clk.
MODEL_TOLERANCE  ?= 10
CHECK_ENV         = $(FLOW_ENV) CHECK_DIR=$(CHECK_DIR) CHECK_ODB=$(HANDOFF_ODB) \
                    CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v

check_abstract:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) CHECK_LEF=$(ABSTRACT_LEF) $(PNR) -exit scripts/check_abstract.tcl \
	    > $(CHECK_DIR)/abstract.log 2>&1; \
	status=$$?; \
	grep -h "^ok:\|^FAIL:\|^Abstract" $(CHECK_DIR)/abstract.log; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL:" $(CHECK_DIR)/abstract.log; then \
	    tail -20 $(CHECK_DIR)/abstract.log; echo "FAIL: the check stopped with exit $$status"; \
	fi; \
	exit $$status

check_timing_model:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) PNR="$(PNR)" CHECK_LIBS="$(MODEL_LIBS)" CHECK_TOLERANCE=$(MODEL_TOLERANCE) \
	    CHECK_SPEF="$(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef" \
	    bash scripts/check_timing_model.sh

handoff_checks: check_abstract check_timing_model
