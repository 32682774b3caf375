# ============================================================================
# Makefile : Joigny-TE build from RTL to layout
# ============================================================================

DESIGN = joigny_te
BUILD  = build/$(DESIGN)

# The level's design file names its top module and sets the sizing defines
# and the bench period
DESIGN_FILE  = $(firstword $(wildcard designs/$(DESIGN).json) design.json)
TOP          := $(shell python3 scripts/level_settings.py $(DESIGN_FILE) top)
RTL_DEFINES  := $(shell python3 scripts/level_settings.py $(DESIGN_FILE) defines)
BENCH_PERIOD := $(shell python3 scripts/level_settings.py $(DESIGN_FILE) period)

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
-include flow/family.mk
-include flow/reports.mk
-include flow/handoff.mk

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

# The release: for each level, the layout from a clean build folder, the
# whole sign-off run and its trace-off power figure, the proofs, the own
# checks, the slack report by unit, the gate tests and the directed tests on
# the RTL and the final netlist; outside CI. SIGNOFF_FLAGS=--record writes
# the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
LEVELS         = joigny_te joigny_te_lite

# Directed tests of each level beyond the gate tests
LEVEL_TESTS_joigny_te      = atb_loss_test atb_loss_gates unit_tests mutant_proof bench_compare \
                             reset_min_test reset_min_gates reset_min_fault_sweep \
                             reset_faults_test reset_faults_gates reset_order_test first_read_test \
                             clear_window_test clear_window_fail_once
LEVEL_TESTS_joigny_te_lite = atb_loss_test atb_loss_gates unit_tests mutant_proof bench_compare \
                             reset_min_test reset_min_gates reset_min_fault_sweep lite_tests lite_gates \
                             reset_faults_test reset_faults_gates reset_order_test first_read_test \
                             clear_window_test clear_window_fail_once

# Hand-off views of each level are labelled with the run's name
SIGNOFF_RUN ?= release

.PHONY: signoff signoff_level
# A level whose sign-off verdict fails still runs every later step, and so
# does the next level; make signoff then fails at its end.
signoff:
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) signoff_level DESIGN=$$level THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	        SIGNOFF_RUN=$(SIGNOFF_RUN) || status=1; \
	done; \
	$(MAKE) family_checks family_checks_fail_once exceptions_record_fail_once THREADS=$(THREADS) || status=1; \
	exit $$status

signoff_level:
	rm -rf $(BUILD) build/equiv/$(DESIGN) build/checks build/signoff/$(DESIGN) build/signoff/$(DESIGN)_trace_off
	$(MAKE) final THREADS=$(THREADS)
	md5sum $(BUILD)/6_final.gds $(BUILD)/6_final.def
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN); \
	    echo $$? > build/signoff/$(DESIGN).status
	$(SIGNOFF) run signoff/$(DESIGN)_trace_off.toml --only power,goals -j $(THREADS) \
	    --out build/signoff/$(DESIGN)_trace_off
	$(MAKE) equiv own_checks slack_units THREADS=$(THREADS)
	$(MAKE) handoff handoff_checks RUN=$(SIGNOFF_RUN) THREADS=$(THREADS)
	$(MAKE) handoff_reports
	$(MAKE) gate_activity trace_off_test random_start THREADS=$(THREADS)
	$(MAKE) $(LEVEL_TESTS_$(DESIGN)) THREADS=$(THREADS)
	@test "$$(cat build/signoff/$(DESIGN).status)" = 0 \
	    || { echo "signoff_level: the sign-off verdict of $(DESIGN) failed"; exit 1; }

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
# Each release is rebuilt from its commit in a folder of its own and its
# layout compared with the recorded checksums. The layouts were recorded at
# eight threads, which the placer and router need to repeat them exactly.
RELEASE_1_0_COMMIT = 089cdaaa60134a2d1af3f2a3933e5e5a67b8d261
RELEASE_1_1_COMMIT = e9b5dc47e90c6acd0b2b43033c3dba0156c9bb66
RELEASE_2_0_COMMIT = b33e4c2ea0ffe1afeb544b189c0a74b792860612
RELEASE_2_1_COMMIT = 505337222f5576751bc7d98658714ec42b1116f2
RELEASE_2_2_COMMIT = 7b9d81e4aced5438170ad115aa6e4c1c7e2169b4
RELEASE_3_0_COMMIT = 262060d8fef088c81dbf2bacdf71f60fe0f8fbf4
RELEASE_4_0_COMMIT = 34449a467459fc06464413485e883b4c50278aa2
RELEASE_4_1_COMMIT = 1dd10072449e2b8d41f8168fa873a852e0d4e82f
RELEASE_4_2_COMMIT = ca5f17d7ace8fbb597d523b03684436789b3dd0d
RELEASE_1_0_GOALS  = final
RELEASE_1_1_GOALS  = final eco_layout
RELEASE_2_0_GOALS  = final
RELEASE_2_1_GOALS  = final
RELEASE_2_2_GOALS  = final eco_layout
RELEASE_3_0_GOALS  = final

.PHONY: release_1_0 release_1_1 release_2_0 release_2_1 release_2_2 release_3_0
release_1_0 release_1_1 release_2_0 release_2_1 release_2_2 release_3_0: release_%:
	rm -rf build/release_$*
	mkdir -p build/release_$*
	git archive $(RELEASE_$*_COMMIT) | tar -x -C build/release_$*
	$(MAKE) -C build/release_$* $(RELEASE_$*_GOALS) THREADS=8
	cd build/release_$* && md5sum -c $(CURDIR)/runs/release_$*.md5

# Releases 4.0 to 4.2 hold both levels: joigny_te, as release 3.0 until 4.1,
# and the derivative
.PHONY: release_4_0 release_4_1 release_4_2
release_4_0 release_4_1 release_4_2: release_%:
	rm -rf build/release_$*
	mkdir -p build/release_$*
	git archive $(RELEASE_$*_COMMIT) | tar -x -C build/release_$*
	$(MAKE) -C build/release_$* final THREADS=8
	$(MAKE) -C build/release_$* final DESIGN=joigny_te_lite THREADS=8
	cd build/release_$* && md5sum -c $(CURDIR)/runs/release_$*.md5

# ----------------------------------------------------------------------------
# Geometry of the renamed derivative
# ----------------------------------------------------------------------------
# The derivative's DEF and GDS of release 4.1, with joigny_te_lite renamed to
# joigny_te, must be release 4.0's byte for byte: a comparison that ignores
# the design name alone. The fail-once run moves one component or one shape
# point. Release 4.2 lays the derivative out again, so these rules hold only
# at the release 4.1 commits and run neither in CI nor in make signoff.
GEOMETRY_DIR   = build/geometry
GEOMETRY_BASE  = runs/release_4_0.md5
GEOMETRY_FILES = def gds

.PHONY: geometry_check geometry_check_fail_once
geometry_check:
	@for kind in $(GEOMETRY_FILES); do \
	    bash scripts/geometry_check.sh joigny_te_lite joigny_te build/joigny_te_lite/6_final.$$kind \
	        build/joigny_te_lite/6_final.$$kind $(GEOMETRY_BASE) $(GEOMETRY_DIR)/renamed || exit 1; \
	done

geometry_check_fail_once:
	@mkdir -p $(GEOMETRY_DIR)/fault
	@for kind in $(GEOMETRY_FILES); do \
	    python3 scripts/layout_fault.py build/joigny_te_lite/6_final.$$kind $(GEOMETRY_DIR)/fault/6_final.$$kind \
	        || exit 1; \
	    if bash scripts/geometry_check.sh joigny_te_lite joigny_te $(GEOMETRY_DIR)/fault/6_final.$$kind \
	        build/joigny_te_lite/6_final.$$kind $(GEOMETRY_BASE) $(GEOMETRY_DIR)/fault/renamed \
	        > $(GEOMETRY_DIR)/fault/$$kind.log 2>&1; then \
	        cat $(GEOMETRY_DIR)/fault/$$kind.log; \
	        echo "geometry_check_fail_once: FAIL: the $$kind with one moved shape passed"; exit 1; \
	    fi; \
	    if ! grep -q "^geometry_check: FAIL: .* has md5" $(GEOMETRY_DIR)/fault/$$kind.log; then \
	        cat $(GEOMETRY_DIR)/fault/$$kind.log; \
	        echo "geometry_check_fail_once: FAIL: the $$kind failed for another reason"; exit 1; \
	    fi; \
	    grep -h "^geometry_check: FAIL" $(GEOMETRY_DIR)/fault/$$kind.log; \
	done
	@echo "geometry_check_fail_once: PASS: a DEF and a GDS with one moved shape each fail the comparison"
