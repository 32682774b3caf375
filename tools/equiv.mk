# ============================================================================
# equiv.mk : Equivalence of the flow's netlists and the RTL
# ============================================================================

.PHONY: equiv equiv_synth equiv_final

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
EQUIV_DIR      = build/equiv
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

$(EQUIV_DIR)/reference/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL) tools/equiv.mk,$(SYNTH_VERSION) $(EQUIV_LIBS))

$(EQUIV_REFERENCE): $(EQUIV_DIR)/reference/inputs.sha256
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/reference.found -o $@ $(RTL) > $(@D)/reference.log 2>&1 \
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

	{ sed -e 's/@DESIGN@/$(DESIGN)/' tools/equiv/job.yaml; \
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

# ----------------------------------------------------------------------------
# Release 2.0 against the release 1.1 netlist
# ----------------------------------------------------------------------------
# Release 1.1's synthesized netlist is made again from its own commit, by its
# own eco_synth rule, with no layout. A plain file target: the commit is
# fixed, so the netlist is made once.
RELEASE_1_1_NETLIST_DIR = build/release_1_1_netlist
RELEASE_1_1_NETLIST     = $(RELEASE_1_1_NETLIST_DIR)/build/$(DESIGN)_eco/synth/$(DESIGN).v

.PHONY: release_1_1_netlist equiv_release

release_1_1_netlist: $(RELEASE_1_1_NETLIST)

# The inner make gets BUILD back, so that an outer BUILD=... does not reach
# the release 1.1 rules
$(RELEASE_1_1_NETLIST):
	rm -rf $(RELEASE_1_1_NETLIST_DIR)
	mkdir -p $(RELEASE_1_1_NETLIST_DIR)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_NETLIST_DIR)
	$(MAKE) -C $(RELEASE_1_1_NETLIST_DIR) eco_synth BUILD=build/$(DESIGN) THREADS=$(THREADS)
	sha256sum $@

# Settings
# enables: the checker reads each clock gate as the enable of its registers,
# and the idle gates are held open in the copy. muxes: the copy has no
# register gates left, and a hold multiplexer before each register of a
# load gate, so the proof needs no clock gate reading.
EQUIV_RELEASE_DIR       = $(EQUIV_DIR)/release
EQUIV_RELEASE_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_RELEASE_GATES    ?= enables
EQUIV_RELEASE_REFERENCE = $(EQUIV_RELEASE_DIR)/reference/reference.v
EQUIV_RELEASE_SCRIPTS   = tools/equiv.mk tools/equiv/release_job.yaml tools/equiv/remove_port.py \
                          scripts/gates_as_enables.py

ifeq ($(EQUIV_RELEASE_GATES),enables)
EQUIV_RELEASE_MODE = tie
EQUIV_RELEASE_KEYS = clock_gates: as_enables
else ifeq ($(EQUIV_RELEASE_GATES),muxes)
EQUIV_RELEASE_MODE = mux
EQUIV_RELEASE_KEYS =
else
$(error EQUIV_RELEASE_GATES is enables or muxes, not $(EQUIV_RELEASE_GATES))
endif

# Only a netlist of the flow's own build folder is brought up to date first.
# One of another folder (BUILD=build/r20) is proved as it lies, and that
# folder is never written.
EQUIV_RELEASE_BUILT = $(filter build/$(DESIGN)/%,$(EQUIV_RELEASE_NETLIST))

# Reference from the release 1.1 netlist
$(EQUIV_RELEASE_DIR)/reference/inputs.sha256: $(RELEASE_1_1_NETLIST) FORCE
	$(call content_stamp,$(RELEASE_1_1_NETLIST) tools/equiv.mk,$(SYNTH_VERSION) $(EQUIV_LIBS))

$(EQUIV_RELEASE_REFERENCE): $(EQUIV_RELEASE_DIR)/reference/inputs.sha256
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/reference.found -o $@ $(RELEASE_1_1_NETLIST) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }

# Proof
# One folder for each way of reading the gates. The checker refuses links
# and inputs in its own folder, as for the RTL proofs above. The netlist is
# copied once before it is read, because another run may rewrite it, and
# the recorded hash is that of the copy.
EQUIV_RELEASE_RUN = $(EQUIV_RELEASE_DIR)/$(EQUIV_RELEASE_GATES)

$(EQUIV_RELEASE_RUN)/inputs.sha256: $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_BUILT) FORCE
	$(call content_stamp,$(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_NETLIST) $(EQUIV_RELEASE_SCRIPTS),$(EQUIV_SETTINGS) $(EQUIV_RELEASE_GATES))

$(EQUIV_RELEASE_RUN)/pass: $(EQUIV_RELEASE_RUN)/inputs.sha256
	rm -rf $@ $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $(@D)/run.log $(@D)/gates.txt $(@D)/candidate.sha256
	mkdir -p $(@D)/in
	cp $(EQUIV_RELEASE_REFERENCE) $(EQUIV_RELEASE_REFERENCE).boxes $(@D)/in/

	cp $(EQUIV_RELEASE_NETLIST) $(@D)/candidate.v
	sha256sum $(@D)/candidate.v | sed -e 's|$(@D)/candidate.v|$(EQUIV_RELEASE_NETLIST)|' > $(@D)/candidate.sha256
	python3 scripts/gates_as_enables.py --mode $(EQUIV_RELEASE_MODE) $(@D)/candidate.v $(@D)/gates.v > $(@D)/gates.txt
	tail -2 $(@D)/gates.txt
	python3 tools/equiv/remove_port.py $(@D)/gates.v $(@D)/in/netlist.v scan_out
	rm -f $(@D)/candidate.v $(@D)/gates.v

	{ sed -e 's/@DESIGN@/$(DESIGN)/' tools/equiv/release_job.yaml; \
	  $(if $(EQUIV_RELEASE_KEYS),echo "$(EQUIV_RELEASE_KEYS)";) \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "$(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(@D)/job.yaml

	cd $(@D) && cd "$$(pwd -P)" || exit 1; start=$$(date +%s); \
	    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> run.log; \
	    grep -h "Verdict:" run.log; \
	    if [ $$status -ne 0 ]; then tail -15 run.log; echo "$(EQUIV_RELEASE_NETLIST): not proved against release 1.1 (exit $$status)"; exit 1; fi

	{ awk '{print $$2, $$1}' $(@D)/candidate.sha256; \
	  echo "$(RELEASE_1_1_NETLIST) $$(sha256sum $(RELEASE_1_1_NETLIST) | cut -d' ' -f1)"; \
	  grep -h "Verdict:\|^wall" $(@D)/run.log; } > $@

equiv_release: $(EQUIV_RELEASE_RUN)/pass
	@echo "equiv_release: proved $$(head -1 $< | cut -d' ' -f1) against release 1.1 ($(EQUIV_RELEASE_GATES)), $$(grep -h '^wall' $<)"
