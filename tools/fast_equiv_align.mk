# ============================================================================
# fast_equiv_align.mk
# Aligners and row engines of the grade tried in eqcheck
# ============================================================================

# make fast-equiv-align-pairing [FAST_EQUIV_ALIGN_PAIRING_RUN=dir]
# The unit of both banks' aligners and all 20 row engines, in mode settled
# with 4, 8 and 16 ticks unseen, in mode replace, and with search: moved.
# The group sums hold what no register of release 1.3 holds, so every mode
# has ended without an answer so far, and the open proof of
# fast/equiv_align.mk stands in for it.
FAST_EQUIV_ALIGN_PAIRING_RUN ?= $(EQUIV_ROOT)/equiv/fast_align_pairing
FAST_EQUIV_ALIGN_MODULES     := ime_ref_align.v ime_row_engine.v ime_clock_gate.v
FAST_EQUIV_ALIGN_MODES       := settled8 settled16 replace moved

.PHONY: fast-equiv-align-pairing
fast-equiv-align-pairing: fast-equiv-sources
	-$(MAKE) --no-print-directory fast-equiv-rtl FAST_EQUIV_TOP=ime_align_engines FAST_EQUIV_CLOCKS="'clk'" \
	    FAST_EQUIV_GOLDEN_FILES="fast/equiv/align_engines_release13.v $(addprefix $(FAST_EQUIV_GOLDEN_DIR)/,$(FAST_EQUIV_ALIGN_MODULES))" \
	    FAST_EQUIV_CANDIDATE_FILES="fast/equiv/align_engines_grade.v $(addprefix $(FAST_EQUIV_CANDIDATE_DIR)/,$(FAST_EQUIV_ALIGN_MODULES))" \
	    FAST_EQUIV_REGISTERS=fast/equiv/seq_align/registers.txt FAST_EQUIV_RUN=$(FAST_EQUIV_ALIGN_PAIRING_RUN)
	@test -f $(FAST_EQUIV_ALIGN_PAIRING_RUN)/job.yaml \
	    || { echo 'fast-equiv-align-pairing: FAIL: no job was written'; exit 1; }

# Other modes from the same inputs
	cd $(FAST_EQUIV_ALIGN_PAIRING_RUN) && \
	    sed -e 's/^mode: settled/mode: settled\nsettle_ticks: 8/' job.yaml > job_settled8.yaml && \
	    sed -e 's/^mode: settled/mode: settled\nsettle_ticks: 16/' job.yaml > job_settled16.yaml && \
	    sed -e 's/^mode: settled/mode: replace/' job.yaml > job_replace.yaml && \
	    sed -e 's/^mode: settled/mode: settled\nsearch: moved/' job.yaml > job_moved.yaml
	cd $(FAST_EQUIV_ALIGN_PAIRING_RUN) && passed=0; \
	grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out && passed=1; \
	for mode in $(FAST_EQUIV_ALIGN_MODES); do \
	    sed -i -e "s/'report\.json'/'report_$$mode.json'/" -e "s/'eqcheck\.log'/'eqcheck_$$mode.log'/" job_$$mode.yaml; \
	    /usr/bin/time -f "eqcheck $$mode wall %e s, peak %M kB" \
	        eqcheck --config job_$$mode.yaml > eqcheck_$$mode.out 2>&1; status=$$?; \
	    echo "$$mode: exit $$status"; grep -h 'Verdict' eqcheck_$$mode.out; tail -1 eqcheck_$$mode.out; \
	    test $$status -eq 0 && passed=1; \
	done; \
	test $$passed -eq 1 || { echo 'fast-equiv-align-pairing: no mode gave an answer'; exit 2; }
