# ============================================================================
# fast_equiv_select.mk
# Cost accumulate and best select by eqcheck
# ============================================================================

# make fast-equiv-select-rtl [FAST_SELECT_EQUIV_RUN=dir]
# make fast-equiv-select-replace [FAST_SELECT_EQUIV_RUN=dir]
# The unit of fast/equiv_select.mk through fast-equiv-rtl, with the frame
# registers of release 1.3 named as removed. Both targets end with exit 2, no
# answer ("no relation between the registers was found"), because no register
# of the grade holds the frame sum. The induction of fast/equiv_select.mk
# proves the unit in their place.
FAST_SELECT_EQUIV_RUN    ?= $(EQUIV_ROOT)/equiv/fast_cost_select
FAST_SELECT_EQUIV_UNITS  := ime_cost_acc.v ime_best_select.v ime_clock_gate.v

.PHONY: fast-equiv-select-rtl
fast-equiv-select-rtl: fast-equiv-sources
	$(MAKE) --no-print-directory fast-equiv-rtl FAST_EQUIV_TOP=ime_cost_select FAST_EQUIV_CLOCKS="'clk'" \
	    FAST_EQUIV_GOLDEN_FILES="fast/equiv/select_release13.v $(addprefix $(FAST_EQUIV_GOLDEN_DIR)/,$(FAST_SELECT_EQUIV_UNITS))" \
	    FAST_EQUIV_CANDIDATE_FILES="fast/equiv/select_grade.v $(addprefix $(FAST_EQUIV_CANDIDATE_DIR)/,$(FAST_SELECT_EQUIV_UNITS))" \
	    FAST_EQUIV_REGISTERS=fast/equiv/seq_select/registers.txt FAST_EQUIV_RUN=$(FAST_SELECT_EQUIV_RUN)

# Mode replace on the inputs and budget of a run of fast-equiv-select-rtl,
# with the reset held for one tick. With EQUIV_WALL_S=1500 it gave up its
# search for a relation after 1,239 s.
.PHONY: fast-equiv-select-replace
fast-equiv-select-replace:
	@test -s $(FAST_SELECT_EQUIV_RUN)/job.yaml || { echo 'fast-equiv-select-replace: run fast-equiv-select-rtl first'; exit 1; }
	rm -rf $(FAST_SELECT_EQUIV_RUN)_replace && mkdir -p $(FAST_SELECT_EQUIV_RUN)_replace
	cp -r $(FAST_SELECT_EQUIV_RUN)/in $(FAST_SELECT_EQUIV_RUN)_replace/
	sed -e 's/^mode: settled/mode: replace/' -e 's/^registers: free/registers: free\nreset: {rst_n: 0}\nreset_cycles: 1/' \
	    $(FAST_SELECT_EQUIV_RUN)/job.yaml > $(FAST_SELECT_EQUIV_RUN)_replace/job.yaml
	cd $(FAST_SELECT_EQUIV_RUN)_replace && /usr/bin/time -f 'eqcheck wall %e s, peak %M kB' \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out; tail -1 eqcheck.out; exit $$status
