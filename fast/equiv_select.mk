# ============================================================================
# equiv_select.mk
# Frame sum proof of cost accumulate and best select
# ============================================================================

# make fast-equiv-select [FAST_SELECT_DIR=dir]
# make fast-equiv-select-bad [FAST_SELECT_DIR=dir]
# Release 1.6's ten accumulators and best select against the grade's, by
# induction in the formal tools, where the equivalence tool finds no relation
# between the registers. The search sequencer is checked for the start
# condition that the induction assumes.
FAST_SELECT_DIR       ?= $(BUILD)/fast/equiv_select
FAST_SELECT_JOBS      ?= 2
FAST_SELECT_SETUP     := fast/equiv/seq_select
FAST_SELECT_MODELS    := $(addprefix $(FAST_SELECT_SETUP)/,clock_gate_model.v miter.sv miter_clock.v start_check.sv)
FAST_SELECT_UNITS     := ime_cost_acc.v ime_best_select.v ime_clock_gate.v
FAST_SELECT_GOLDEN    ?= fast/equiv/select_release13.v $(addprefix $(STATUS_RTL_DIR)/,$(FAST_SELECT_UNITS))
FAST_SELECT_GRADE     ?= fast/equiv/select_grade.v $(addprefix $(FAST_RTL_DIR)/,$(FAST_SELECT_UNITS))
FAST_SELECT_SEQUENCER ?= $(FAST_RTL_DIR)/ime_search_seq.v
FAST_SELECT_JOB       ?= select
FAST_SELECT_TASK      ?= prove
FAST_SELECT_RUN       ?= $(FAST_SELECT_DIR)/$(FAST_SELECT_TASK)

# Both sides hold modules of the same names, so each side gets a prefix
FAST_SELECT_MODULES = \<\(ime_cost_select\|ime_cost_acc\|ime_best_select\|ime_clock_gate\)\>

# Each task runs in a make of this file alone, with the file lists given
FAST_SELECT_MAKE = $(MAKE) --no-print-directory -f fast/equiv_select.mk FAST_SELECT_DIR=$(FAST_SELECT_DIR) \
                   FAST_SELECT_JOBS=$(FAST_SELECT_JOBS) FAST_SELECT_GOLDEN="$(FAST_SELECT_GOLDEN)" \
                   FAST_SELECT_SEQUENCER=$(FAST_SELECT_SEQUENCER)

# ----------------------------------------------------------------------------
# One task
# ----------------------------------------------------------------------------

.PHONY: fast-equiv-select-run
fast-equiv-select-run:
	rm -rf $(FAST_SELECT_RUN) && mkdir -p $(FAST_SELECT_RUN)/src
	sed 's/$(FAST_SELECT_MODULES)/release13_\1/g' $(FAST_SELECT_GOLDEN) > $(FAST_SELECT_RUN)/src/release13.v
	sed 's/$(FAST_SELECT_MODULES)/grade_\1/g' $(FAST_SELECT_GRADE) > $(FAST_SELECT_RUN)/src/grade.v
	cp $(FAST_SELECT_MODELS) $(FAST_SELECT_RUN)/src/
	cp $(FAST_SELECT_SEQUENCER) $(FAST_SELECT_RUN)/src/ime_search_seq.v
	cp $(FAST_SELECT_SETUP)/$(FAST_SELECT_JOB).sby $(FAST_SELECT_RUN)/
	cd $(FAST_SELECT_RUN) && /usr/bin/time -f '$(FAST_SELECT_TASK): wall %e s, peak %M kB' \
	    sby -j $(FAST_SELECT_JOBS) -f $(FAST_SELECT_JOB).sby $(FAST_SELECT_TASK) > sby.log 2>&1; status=$$?; \
	    grep -h -E 'summary: +(engine|failed|reached|unreached|counterexample)|successful proof|DONE|wall' sby.log; \
	    exit $$status

# ----------------------------------------------------------------------------
# Proof, start condition and reach
# ----------------------------------------------------------------------------

.PHONY: fast-equiv-select
fast-equiv-select: status-sources fast-sources
	$(FAST_SELECT_MAKE) fast-equiv-select-run FAST_SELECT_TASK=prove FAST_SELECT_GRADE="$(FAST_SELECT_GRADE)"
	@grep -q 'DONE (PASS' $(FAST_SELECT_DIR)/prove/sby.log
	$(FAST_SELECT_MAKE) fast-equiv-select-run FAST_SELECT_TASK=reach FAST_SELECT_GRADE="$(FAST_SELECT_GRADE)"
	@grep -q 'DONE (PASS' $(FAST_SELECT_DIR)/reach/sby.log
	$(FAST_SELECT_MAKE) fast-equiv-select-run FAST_SELECT_JOB=start FAST_SELECT_TASK=start \
	    FAST_SELECT_GRADE="$(FAST_SELECT_GRADE)"
	@grep -q 'DONE (PASS' $(FAST_SELECT_DIR)/start/sby.log
	$(FAST_SELECT_MAKE) fast-equiv-select-run FAST_SELECT_JOB=start FAST_SELECT_TASK=start_reach \
	    FAST_SELECT_GRADE="$(FAST_SELECT_GRADE)"
	@grep -q 'DONE (PASS' $(FAST_SELECT_DIR)/start_reach/sby.log
	@echo 'fast-equiv-select: PASS'

# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

# One bit of the frame sum inverted, and the first-level less flag at key bit
# 8 inverted, which is a tie-break bit below the SAD. The proof of each must
# end without a pass, by a failed base case or a failed induction step, and
# the check of the ports alone must give a counterexample. The sequencer that
# starts a search at pair 1 must fail the start check with a counterexample.
# A time-out fails.
FAST_SELECT_BAD_DIR = $(FAST_SELECT_DIR)/bad
FAST_SELECT_FAULTS  = frame_bit tie_break

FAST_SELECT_SED_frame_bit = s/\(s2_frame\[16\*l +: 16\] *<= \)\(s1_top\[16\*l +: 16\] + s1_bottom\[16\*l +: 16\]\);/\1(\2) ^ 16'h0010;/
FAST_SELECT_SED_tie_break = s/less\[i\] = less\[i + span\] | (same\[i + span\] \& less\[i\]);/less[i] = less[i + span] | (same[i + span] \& ((span == 1 \&\& i == 8) ? ~less[i] : less[i]));/
FAST_SELECT_SED_start     = s/^\(                pair               <= \)3'd0;/\13'd1;/

.PHONY: fast-equiv-select-bad
fast-equiv-select-bad: status-sources fast-sources
	rm -rf $(FAST_SELECT_BAD_DIR)
	@for fault in $(FAST_SELECT_FAULTS) start; do mkdir -p $(FAST_SELECT_BAD_DIR)/$$fault; done
	sed "$(FAST_SELECT_SED_frame_bit)" $(FAST_RTL_DIR)/ime_best_select.v > $(FAST_SELECT_BAD_DIR)/frame_bit/ime_best_select.v
	sed "$(FAST_SELECT_SED_tie_break)" $(FAST_RTL_DIR)/ime_best_select.v > $(FAST_SELECT_BAD_DIR)/tie_break/ime_best_select.v
	sed "$(FAST_SELECT_SED_start)" $(FAST_SELECT_SEQUENCER) > $(FAST_SELECT_BAD_DIR)/start/ime_search_seq.v
	@for fault in $(FAST_SELECT_FAULTS) start; do \
	    case $$fault in start) good=$(FAST_SELECT_SEQUENCER);; *) good=$(FAST_RTL_DIR)/ime_best_select.v;; esac; \
	    test "$$(diff $$good $(FAST_SELECT_BAD_DIR)/$$fault/$$(basename $$good) | grep -c '^>')" = 1 \
	        || { echo "fast-equiv-select-bad: the $$fault edit did not apply"; exit 1; }; \
	done

# Accumulators and best select
	@for fault in $(FAST_SELECT_FAULTS); do \
	    grade="fast/equiv/select_grade.v $(addprefix $(FAST_RTL_DIR)/,ime_cost_acc.v ime_clock_gate.v) $(FAST_SELECT_BAD_DIR)/$$fault/ime_best_select.v"; \
	    for task in prove ports; do \
	        echo "fast-equiv-select-bad: $$fault, $$task"; \
	        ! $(FAST_SELECT_MAKE) fast-equiv-select-run FAST_SELECT_TASK=$$task FAST_SELECT_GRADE="$$grade" \
	            FAST_SELECT_RUN=$(FAST_SELECT_BAD_DIR)/$$fault/$$task || exit 1; \
	    done; \
	    grep -q -E 'DONE \((FAIL|UNKNOWN)' $(FAST_SELECT_BAD_DIR)/$$fault/prove/sby.log || exit 1; \
	    grep -q 'DONE (FAIL' $(FAST_SELECT_BAD_DIR)/$$fault/ports/sby.log || exit 1; \
	    test -s $(FAST_SELECT_BAD_DIR)/$$fault/ports/select_ports/engine_0/trace.vcd || exit 1; \
	done

# Start condition
	@echo "fast-equiv-select-bad: start, start"
	! $(FAST_SELECT_MAKE) fast-equiv-select-run FAST_SELECT_JOB=start FAST_SELECT_TASK=start \
	    FAST_SELECT_GRADE="$(FAST_SELECT_GRADE)" FAST_SELECT_SEQUENCER=$(FAST_SELECT_BAD_DIR)/start/ime_search_seq.v \
	    FAST_SELECT_RUN=$(FAST_SELECT_BAD_DIR)/start/start
	@grep -q 'DONE (FAIL' $(FAST_SELECT_BAD_DIR)/start/start/sby.log
	@test -s $(FAST_SELECT_BAD_DIR)/start/start/start_start/engine_0/trace.vcd
	@echo 'fast-equiv-select-bad: PASS, every faulty copy fails with a counterexample'
