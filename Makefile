# ============================================================================
# Makefile : Joigny-TE build from RTL to layout
# ============================================================================

DESIGN = joigny_te
BUILD  = build/$(DESIGN)

RTL_LIST = rtl/files.f
RTL      = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^+incdir+/d' $(RTL_LIST) 2>/dev/null)
SDC      = $(sort $(wildcard constraints/*.sdc))

.PHONY: all synth floorplan place clean FORCE
.DELETE_ON_ERROR:

all: synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,FILES,TEXT) writes the hash of FILES and TEXT to the
# target. The file is replaced only when the hash changes, so a stage that
# depends on it reruns when the content of its inputs changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
include tools/tools.mk
-include flow/flow.mk
-include flow/reports.mk
-include flow/handoff.mk
-include eco/eco.mk

synth: $(SYNTH_NETLIST)

ifeq ($(wildcard flow/flow.mk),)
floorplan place:
	@echo "$@: flow/flow.mk is not in this checkout" >&2
	@exit 1
endif

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Integration
# ----------------------------------------------------------------------------
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Every stage from a clean build folder, the whole sign-off run and the own
# checks; outside CI
signoff:
	rm -rf $(BUILD) build/equiv build/checks
	$(MAKE) final THREADS=$(THREADS)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/$(DESIGN)
	$(MAKE) equiv own_checks THREADS=$(THREADS)
