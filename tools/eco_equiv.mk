# ============================================================================
# eco_equiv.mk : Release 2.2 final netlist against release 2.1
# ============================================================================

.PHONY: eco_equiv_base

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ECO_BUILD          ?= build/$(DESIGN)_eco
ECO_BASE_DIR       ?= $(EQUIV_DIR)/eco_base
ECO_BASE_GOLDEN    ?= $(BUILD)/6_final.v
ECO_BASE_CANDIDATE ?= $(ECO_BUILD)/6_final.v
ECO_BASE_EDITS     ?= $(ECO_BUILD)/eco_edits.tsv
ECO_BASE_OUTPUTS    = ahb_rdata[3] ahb_rdata[8] ahb_rdata[9]
ECO_BASE_SCRIPTS    = tools/eco_equiv.mk tools/equiv/eco_base_job.yaml tools/equiv/remove_port.py \
                      scripts/eco_cut.py

# Only the metal-only stage's own netlist is brought up to date first. A
# netlist of another folder is proved as it lies.
ECO_BASE_BUILT = $(filter $(ECO_BUILD)/%,$(ECO_BASE_CANDIDATE))

# New register
# The spare flip-flop that holds BUS_ERROR. Its name comes from the edit list
# of the metal-only stage, and from ECO_BASE_REGISTER until that list exists.
# It is read when a recipe runs, after the stage may have written the list.
ECO_BASE_NAME = $(shell if [ -f $(ECO_BASE_EDITS) ]; then \
                    awk -F'\t' '$$1 == "register" {print $$2}' $(ECO_BASE_EDITS); \
                else echo '$(ECO_BASE_REGISTER)'; fi)

ECO_BASE_CUT = python3 scripts/eco_cut.py --register '$(ECO_BASE_NAME)' \
               $(foreach bit,$(ECO_BASE_OUTPUTS),--output-bit '$(bit)')

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Exactly one register, named as a spare flip-flop of release 2.1
$(ECO_BASE_DIR)/inputs.sha256: $(ECO_BASE_BUILT) FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_BASE_GOLDEN) $(ECO_BASE_CANDIDATE); do \
	    test -r $$file || { echo "eco_equiv_base: cannot read $$file"; exit 1; }; \
	done
	@test $(words $(ECO_BASE_NAME)) -eq 1 \
	    || { echo "eco_equiv_base: '$(ECO_BASE_NAME)' is not one register (edit list $(ECO_BASE_EDITS), or set ECO_BASE_REGISTER)"; exit 1; }
	@echo '$(ECO_BASE_NAME)' | grep -qE '^spare_r[0-9]+c[0-9]+_sdfh[0-9]+$$' \
	    || { echo "eco_equiv_base: $(ECO_BASE_NAME) is not a spare flip-flop name"; exit 1; }
	$(call content_stamp,$(ECO_BASE_GOLDEN) $(ECO_BASE_CANDIDATE) $(ECO_BASE_SCRIPTS),$(EQUIV_SETTINGS) $(ECO_BASE_NAME))

# ----------------------------------------------------------------------------
# Cut copies
# ----------------------------------------------------------------------------
# The new register and the three output bits that release 2.2 changes are
# left out the same way in both copies. The register instance is removed,
# and whatever read its QN reads the new input port eco_cut_qn, so every
# other point is proved for any value of BUS_ERROR. In release 2.1 the spare
# is tied off and its QN must drive nothing (--unread).
# The three bits are driven by a tie-low cell in both copies, and their old
# drivers are left unread. The reference keeps every cell (--all-boxes),
# because the spare cells have no load and would otherwise go.
$(ECO_BASE_DIR)/reference/reference.v: $(ECO_BASE_DIR)/inputs.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	$(ECO_BASE_CUT) --unread $(ECO_BASE_GOLDEN) $(@D)/golden.v > $(@D)/cut.log || { cat $(@D)/cut.log; exit 1; }
	@cat $(@D)/cut.log
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --all-boxes --remove-port scan_out \
	    --findings $(@D)/reference.found -o $@ $(@D)/golden.v > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	rm -f $(@D)/golden.v

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The candidate is copied once before it is read, and the recorded hash is
# that of the copy. Only exit 0 is a proof.
$(ECO_BASE_DIR)/pass: $(ECO_BASE_DIR)/reference/reference.v
	rm -rf $@ $(@D)/in $(@D)/job.yaml $(@D)/report.json $(@D)/eqcheck.log $(@D)/run.log $(@D)/candidate.sha256
	mkdir -p $(@D)/in
	cp $< $<.boxes $(@D)/in/

	cp $(ECO_BASE_CANDIDATE) $(@D)/candidate.v
	sha256sum $(@D)/candidate.v | sed -e 's|$(@D)/candidate.v|$(ECO_BASE_CANDIDATE)|' > $(@D)/candidate.sha256
	$(ECO_BASE_CUT) $(@D)/candidate.v $(@D)/cut.v > $(@D)/cut.log || { cat $(@D)/cut.log; rm -f $(@D)/candidate.v; exit 1; }
	@cat $(@D)/cut.log
	python3 tools/equiv/remove_port.py $(@D)/cut.v $(@D)/in/netlist.v scan_out
	rm -f $(@D)/candidate.v $(@D)/cut.v

	{ sed -e 's/@DESIGN@/$(DESIGN)/' tools/equiv/eco_base_job.yaml; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "$(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(@D)/job.yaml

	cd $(@D) && cd "$$(pwd -P)" || exit 1; start=$$(date +%s); \
	    $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> run.log; \
	    grep -h "Verdict:" run.log; \
	    if [ $$status -ne 0 ]; then tail -15 run.log; echo "$(ECO_BASE_CANDIDATE): not proved against release 2.1 (exit $$status)"; exit 1; fi

	{ awk '{print $$2, $$1}' $(@D)/candidate.sha256; \
	  echo "$(ECO_BASE_GOLDEN) $$(sha256sum $(ECO_BASE_GOLDEN) | cut -d' ' -f1)"; \
	  echo "left out: $(ECO_BASE_NAME) $(ECO_BASE_OUTPUTS) scan_out"; \
	  grep -h "Verdict:\|^wall" $(@D)/run.log; } > $@

eco_equiv_base: $(ECO_BASE_DIR)/pass
	@echo "eco_equiv_base: proved $$(head -1 $< | cut -d' ' -f1) against $(ECO_BASE_GOLDEN) without $(ECO_BASE_NAME) and $(ECO_BASE_OUTPUTS), $$(grep -h '^wall' $<)"
