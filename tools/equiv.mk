# ============================================================================
# equiv.mk : Equivalence of the flow's netlists and the RTL
# ============================================================================

.PHONY: equiv equiv_synth equiv_final

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
EQUIV_DIR      = build/equiv/$(DESIGN)
EQUIV_BUDGET  ?= 300
EQUIV_VERSION  = $(shell $(EQUIV) --version)

# Last netlist of the layout flow
EQUIV_FINAL = $(BUILD)/6_final.v

# Slow corner, LVT and SLVT, macro last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
                    $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
                $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# Quoted and comma separated for the job
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

EQUIV_SETTINGS = $(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV_LIBS) $(THREADS) $(EQUIV_BUDGET)
EQUIV_SCRIPTS  = tools/equiv.mk tools/equiv/job.yaml tools/equiv/remove_port.py

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The RTL ties scan_out to 0 and the layout stitches the chains to it, so the
# port leaves the reference here and the copies of the netlists below.
EQUIV_REFERENCE = $(EQUIV_DIR)/reference/reference.v

# The reference writer takes no defines, so a derivative's sizing defines
# go in a first source file of their own.
EQUIV_DEFINES = $(if $(RTL_DEFINES),$(EQUIV_DIR)/reference/defines.sv)

$(EQUIV_DIR)/reference/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL) tools/equiv.mk,$(SYNTH_VERSION) $(EQUIV_LIBS) $(RTL_DEFINES))

$(EQUIV_REFERENCE): $(EQUIV_DIR)/reference/inputs.sha256
	$(if $(RTL_DEFINES),printf '`define %s %s\n' $(subst =, ,$(RTL_DEFINES)) > $(EQUIV_DEFINES))
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/reference.found -o $@ $(EQUIV_DEFINES) $(RTL) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }

# ----------------------------------------------------------------------------
# Proof of one netlist
# ----------------------------------------------------------------------------
# $(call equiv_run,NETLIST[,REFERENCE,STAGES]) proves NETLIST in the folder of
# the target against an RTL reference, with the stages of a synthesis as
# hints, by default those of the released sources. The checker refuses a path
# through a symbolic link and inputs in its own folder, so the inputs are
# copied to in/ and it runs in the resolved path.
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
define equiv_run
	rm -rf $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $(@D)/run.log
	mkdir -p $(@D)/in

	cp $(or $(2),$(EQUIV_REFERENCE)) $(or $(2),$(EQUIV_REFERENCE)).boxes $(@D)/in/
	cp -r $(or $(3),$(SYNTH_DIR)/stages) $(@D)/in/stages
	python3 tools/equiv/remove_port.py $(1) $(@D)/in/netlist.v scan_out

	{ sed -e 's/@DESIGN@/$(TOP)/' tools/equiv/job.yaml; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "$(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(@D)/job.yaml

	cd $(@D) && cd "$$(pwd -P)" || exit 1; start=$$(date +%s); \
	    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> run.log; \
	    grep -h "Verdict:" run.log; \
	    if [ $$status -ne 0 ]; then tail -15 run.log; echo "$(1): not proved (exit $$status)"; exit 1; fi

	{ echo "$(1) $$(sha256sum $(1) | cut -d' ' -f1)"; grep -h "Verdict:\|^wall" $(@D)/run.log; } > $@
endef

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
$(EQUIV_DIR)/synth/inputs.sha256: $(EQUIV_REFERENCE) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_REFERENCE) $(SYNTH_NETLIST) $(EQUIV_SCRIPTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/synth/pass: $(EQUIV_DIR)/synth/inputs.sha256
	$(call equiv_run,$(SYNTH_NETLIST))

equiv_synth: $(EQUIV_DIR)/synth/pass

# ----------------------------------------------------------------------------
# Final routed netlist
# ----------------------------------------------------------------------------
# With the layout flow in the checkout the netlist is first brought up to
# date, which may run the layout. The stages of synthesis still guide the
# proof, as the layout keeps the register names.
$(EQUIV_DIR)/final/inputs.sha256: $(EQUIV_REFERENCE) $(SYNTH_NETLIST) $(EQUIV_FINAL) FORCE
	$(call content_stamp,$(EQUIV_REFERENCE) $(SYNTH_NETLIST) $(EQUIV_FINAL) $(EQUIV_SCRIPTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/final/pass: $(EQUIV_DIR)/final/inputs.sha256
	$(call equiv_run,$(EQUIV_FINAL))

equiv_final: $(EQUIV_DIR)/final/pass

# ----------------------------------------------------------------------------
# Both
# ----------------------------------------------------------------------------
# Without the flow, a final netlist that lies there is proved as it is
ifneq ($(wildcard flow/flow.mk)$(wildcard $(EQUIV_FINAL)),)
EQUIV_PASSES = $(EQUIV_DIR)/synth/pass $(EQUIV_DIR)/final/pass
else
EQUIV_PASSES = $(EQUIV_DIR)/synth/pass
endif

equiv: $(EQUIV_PASSES)
	@for pass in $^; do echo "equiv: proved $$(head -1 $$pass | cut -d' ' -f1), $$(grep -h '^wall' $$pass)"; done
	@$(if $(filter %/final/pass,$^),,echo "equiv: no layout flow and no $(EQUIV_FINAL), so the final netlist is not proved")
