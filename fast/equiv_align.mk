# ============================================================================
# equiv_align.mk
# Aligners and row engines proved against release 1.6
# ============================================================================

# make fast-equiv-align [FAST_ALIGN_RUN=dir]
# make fast-equiv-align-bad [FAST_ALIGN_RUN=dir]
FAST_ALIGN_GOLDEN_DIR    ?= $(BUILD)/status/rtl
FAST_ALIGN_CANDIDATE_DIR ?= $(BUILD)/fast/rtl
FAST_ALIGN_RUN           ?= $(BUILD)/equiv/fast_align
FAST_ALIGN_PROOF         := fast/equiv/seq_align
FAST_ALIGN_MODULES       := ime_ref_align.v ime_row_engine.v ime_clock_gate.v
FAST_ALIGN_FILES         := align.sby lemma.sby align_miter.sv partial_lemma.sv lemma_check.sv \
                            icg_model.v power_up.v

# Both sides are read into one design, so every module of a side takes the
# side's name as a suffix
FAST_ALIGN_RENAME = sed -E 's/\b(ime_align_engines|ime_ref_align|ime_row_engine|ime_clock_gate)\b/\1_$(1)/g'

# Faulty copies of the grade for the bad run
FAST_ALIGN_BAD_constant := s/\+ 10'd8;/+ 10'd7;/
FAST_ALIGN_BAD_group    := s/ref_pairs\[9\*\(n\+2\) \+: 9\]/ref_pairs[9*(n+1) +: 9]/

# ----------------------------------------------------------------------------
# Run folders
# ----------------------------------------------------------------------------

# $(1) folder, $(2) sed script applied to the grade's copy
define fast_align_folder
	rm -rf $(1) && mkdir -p $(1)
	cat fast/equiv/align_engines_release13.v $(addprefix $(FAST_ALIGN_GOLDEN_DIR)/,$(FAST_ALIGN_MODULES)) \
	    | $(call FAST_ALIGN_RENAME,release13) > $(1)/release13.v
	cat fast/equiv/align_engines_grade.v $(addprefix $(FAST_ALIGN_CANDIDATE_DIR)/,$(FAST_ALIGN_MODULES)) \
	    | $(call FAST_ALIGN_RENAME,grade) | sed -E "$(2)" > $(1)/grade.v
	cp $(addprefix $(FAST_ALIGN_PROOF)/,$(FAST_ALIGN_FILES)) $(1)/
endef

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Each sby task runs at most two solvers, so the lemma and the induction
# run one after the other.
.PHONY: fast-equiv-align
fast-equiv-align: fast-sources status-sources
	@command -v cvc5 > /dev/null || { echo 'fast-equiv-align: FAIL: the lemma needs cvc5 (apt-get install cvc5)'; exit 1; }
	$(call fast_align_folder,$(FAST_ALIGN_RUN),)
	cd $(FAST_ALIGN_RUN) && /usr/bin/time -f 'lemma wall %e s' sby -f lemma.sby > lemma.out 2>&1; \
	    status=$$?; grep -h 'summary\|DONE' lemma.out; tail -1 lemma.out; \
	    test $$status -eq 0 || { echo 'fast-equiv-align: FAIL: the partial lemma'; exit 1; }
	cd $(FAST_ALIGN_RUN) && /usr/bin/time -f 'induction wall %e s' sby -f align.sby prove > prove.out 2>&1; \
	    status=$$?; grep -h 'summary\|DONE' prove.out; tail -1 prove.out; \
	    test $$status -eq 0 || { echo 'fast-equiv-align: FAIL: the induction'; exit 1; }
	@echo 'fast-equiv-align: PASS'

# Every faulty copy must end in a counterexample of the row sums
FAST_ALIGN_FAULTS := constant group

.PHONY: fast-equiv-align-bad $(addprefix fast-equiv-align-bad-,$(FAST_ALIGN_FAULTS))
fast-equiv-align-bad: $(addprefix fast-equiv-align-bad-,$(FAST_ALIGN_FAULTS))
	@echo 'fast-equiv-align-bad: PASS, every faulty copy refused'

$(addprefix fast-equiv-align-bad-,$(FAST_ALIGN_FAULTS)): fast-equiv-align-bad-%: fast-sources status-sources
	$(call fast_align_folder,$(FAST_ALIGN_RUN)_bad_$*,$(FAST_ALIGN_BAD_$*))
	cat fast/equiv/align_engines_grade.v $(addprefix $(FAST_ALIGN_CANDIDATE_DIR)/,$(FAST_ALIGN_MODULES)) \
	    | $(call FAST_ALIGN_RENAME,grade) | cmp -s - $(FAST_ALIGN_RUN)_bad_$*/grade.v \
	    && { echo 'fast-equiv-align-bad: FAIL: the $* fault changed nothing'; exit 1; } || true
	cd $(FAST_ALIGN_RUN)_bad_$* && /usr/bin/time -f '$* fault wall %e s' sby -f align.sby bad > bad.out 2>&1; \
	    status=$$?; grep -h 'failed assertion\|DONE' bad.out; tail -1 bad.out; \
	    claim=$$(grep -n 'claim_row_sums:' align_miter.sv | cut -d: -f1); \
	    test $$status -eq 2 && grep -q 'counterexample trace' bad.out && grep -q "align_miter.sv:$$claim\." bad.out \
	    || { echo 'fast-equiv-align-bad: FAIL: the $* fault gave no counterexample of the row sums'; exit 1; }
