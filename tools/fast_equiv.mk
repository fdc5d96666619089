# ============================================================================
# fast_equiv.mk
# The grade's RTL proved against release 1.6's by eqcheck
# ============================================================================

# make fast-equiv-rtl [FAST_EQUIV_GOLDEN_DIR=dir] [FAST_EQUIV_CANDIDATE_DIR=dir]
#                     [FAST_EQUIV_REGISTERS=file] [FAST_EQUIV_RUN=dir]
# A unit takes FAST_EQUIV_TOP, the files of each side, its clocks and the
# golden ports that the grade no longer has.
FAST_EQUIV_GOLDEN_DIR    ?= $(BUILD)/status/rtl
FAST_EQUIV_CANDIDATE_DIR ?= $(BUILD)/fast/rtl
FAST_EQUIV_GOLDEN_FILES  ?= $(FAST_EQUIV_GOLDEN_DIR)/*.v
FAST_EQUIV_CANDIDATE_FILES ?= $(FAST_EQUIV_CANDIDATE_DIR)/*.v
FAST_EQUIV_TOP           ?= nowra_ime
FAST_EQUIV_CLOCKS        ?= 'clk', 'ring_clk'
FAST_EQUIV_REMOVE        ?=
FAST_EQUIV_REGISTERS     ?= fast/equiv/registers.txt
FAST_EQUIV_RUN           ?= $(EQUIV_ROOT)/equiv/fast_rtl

# Keep every register bit and its power-up value, so that no copy is joined
# to its source before the proof sees it
FAST_EQUIV_LOWER_FLAGS   := --registers keep --keep-power-up

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The patched copies are made only where the folders are the defaults
.PHONY: fast-equiv-sources
fast-equiv-sources:
	$(if $(filter $(abspath $(BUILD)/status/rtl),$(abspath $(FAST_EQUIV_GOLDEN_DIR))), \
	    $(MAKE) --no-print-directory status-sources)
	$(if $(filter $(abspath $(BUILD)/fast/rtl),$(abspath $(FAST_EQUIV_CANDIDATE_DIR))), \
	    $(MAKE) --no-print-directory fast-sources)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

.PHONY: fast-equiv-rtl
fast-equiv-rtl: fast-equiv-sources
	@test -n '$(EQUIV_ROOT)' || { echo 'fast-equiv-rtl: no build folder'; exit 1; }
	@for dir in $(FAST_EQUIV_GOLDEN_DIR) $(FAST_EQUIV_CANDIDATE_DIR); do \
	    ls $$dir/*.v > /dev/null 2>&1 || { echo "fast-equiv-rtl: no RTL in $$dir"; exit 1; }; \
	done
	rm -rf $(FAST_EQUIV_RUN)
	mkdir -p $(FAST_EQUIV_RUN)/in/hints $(FAST_EQUIV_RUN)/lower

# References of both sides
	gatesyn ref --top $(FAST_EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(FAST_EQUIV_REMOVE)) \
	    -o $(FAST_EQUIV_RUN)/in/golden.v --findings $(FAST_EQUIV_RUN)/in/golden.findings \
	    $(FAST_EQUIV_GOLDEN_FILES) > $(FAST_EQUIV_RUN)/golden_ref.log 2>&1 \
	    || { tail -20 $(FAST_EQUIV_RUN)/golden_ref.log; exit 1; }
	gatesyn ref --top $(FAST_EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    -o $(FAST_EQUIV_RUN)/in/candidate.v --findings $(FAST_EQUIV_RUN)/in/candidate.findings \
	    $(FAST_EQUIV_CANDIDATE_FILES) > $(FAST_EQUIV_RUN)/candidate_ref.log 2>&1 \
	    || { tail -20 $(FAST_EQUIV_RUN)/candidate_ref.log; exit 1; }

# Same macros, and no scan flops
	cd $(FAST_EQUIV_RUN)/in && sed '/generated-by/d' golden.v.boxes > golden.boxes.txt && \
	    sed '/generated-by/d' candidate.v.boxes > candidate.boxes.txt && \
	    cmp -s golden.boxes.txt candidate.boxes.txt \
	    || { echo 'fast-equiv-rtl: FAIL: the two references have other black boxes'; exit 1; }
	if grep -q 'SDF[HL]' $(FAST_EQUIV_RUN)/in/golden.v $(FAST_EQUIV_RUN)/in/candidate.v; then \
	    echo 'fast-equiv-rtl: FAIL: scan flops in the RTL, the job would need scan_en held'; exit 1; \
	fi

# The candidate in one-bit gates
	gatesyn --top $(FAST_EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(FAST_EQUIV_LOWER_FLAGS) \
	    --threads $(EQUIV_THREADS) --dump blast=$(FAST_EQUIV_RUN)/in/candidate.gates.v --stop-after blast \
	    -o $(FAST_EQUIV_RUN)/lower/unused.v $(FAST_EQUIV_CANDIDATE_FILES) \
	    > $(FAST_EQUIV_RUN)/lower/lower.log 2>&1 \
	    || { tail -20 $(FAST_EQUIV_RUN)/lower/lower.log; exit 1; }

# Registers that differ by name, against the named list
	cp $(FAST_EQUIV_REGISTERS) $(FAST_EQUIV_RUN)/registers.txt
	python3 scripts/equiv_registers.py --golden $(FAST_EQUIV_RUN)/in/golden.v \
	    --candidate $(FAST_EQUIV_RUN)/in/candidate.v --registers $(FAST_EQUIV_REGISTERS) \
	    --lowered $(FAST_EQUIV_RUN)/in/candidate.gates.v --hints $(FAST_EQUIV_RUN)/in/hints/hints.lec

# Job and proof
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@TOP@|$(FAST_EQUIV_TOP)|g" -e "s|@CLOCKS@|$(FAST_EQUIV_CLOCKS)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv_rtl.yaml.in > $(FAST_EQUIV_RUN)/job.yaml
	cd $(FAST_EQUIV_RUN) && /usr/bin/time -f 'eqcheck wall %e s, peak %M kB' \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out; tail -1 eqcheck.out; exit $$status

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The whole design does not prove, because the row engines take group sums
# registered a stage earlier and best select forms the frame SAD from the
# field costs, which no register pairing can follow. The changed units whose
# registers correspond are proved one by one, each against its release 1.6
# form, and every other module is the same text in both.
FAST_UNITS_SAME = ime_sync2 ime_reset_sync ime_clock_gate ime_sram_64x256 ime_seed_conv ime_cur_store \
                  ime_search_seq ime_revision ime_ring_node ime_cfg_sync

.PHONY: fast-equiv-units
fast-equiv-units: fast-equiv-sources
	@for unit in $(FAST_UNITS_SAME); do \
	    cmp -s $(FAST_EQUIV_GOLDEN_DIR)/$$unit.v $(FAST_EQUIV_CANDIDATE_DIR)/$$unit.v \
	        || { echo "fast-equiv-units: FAIL: $$unit differs from release 1.6"; exit 1; }; \
	done; echo "fast-equiv-units: $(words $(FAST_UNITS_SAME)) modules the same text as release 1.6"
	$(MAKE) --no-print-directory fast-equiv-rtl FAST_EQUIV_TOP=ime_mode_decide FAST_EQUIV_CLOCKS="'clk'" \
	    FAST_EQUIV_GOLDEN_FILES=$(FAST_EQUIV_GOLDEN_DIR)/ime_mode_decide.v \
	    FAST_EQUIV_CANDIDATE_FILES=$(FAST_EQUIV_CANDIDATE_DIR)/ime_mode_decide.v \
	    FAST_EQUIV_REGISTERS=fast/equiv/none.txt FAST_EQUIV_RUN=$(EQUIV_ROOT)/equiv/fast_mode_decide
	$(MAKE) --no-print-directory fast-equiv-rtl FAST_EQUIV_TOP=ime_cost_acc FAST_EQUIV_CLOCKS="'clk'" \
	    FAST_EQUIV_GOLDEN_FILES="$(addprefix $(FAST_EQUIV_GOLDEN_DIR)/,ime_cost_acc.v ime_clock_gate.v)" \
	    FAST_EQUIV_CANDIDATE_FILES="$(addprefix $(FAST_EQUIV_CANDIDATE_DIR)/,ime_cost_acc.v ime_clock_gate.v)" \
	    FAST_EQUIV_REMOVE=cost_frame FAST_EQUIV_REGISTERS=fast/equiv/none.txt \
	    FAST_EQUIV_RUN=$(EQUIV_ROOT)/equiv/fast_cost_acc
	$(MAKE) --no-print-directory fast-equiv-rtl FAST_EQUIV_TOP=ime_fill_store FAST_EQUIV_CLOCKS="'clk'" \
	    FAST_EQUIV_GOLDEN_FILES="fast/equiv/fill_store_release13.v $(addprefix $(FAST_EQUIV_GOLDEN_DIR)/,ime_fill_ctrl.v ime_window_store.v ime_sram_64x256.v ime_clock_gate.v)" \
	    FAST_EQUIV_CANDIDATE_FILES="fast/equiv/fill_store_grade.v $(addprefix $(FAST_EQUIV_CANDIDATE_DIR)/,ime_fill_ctrl.v ime_window_store.v ime_sram_64x256.v ime_clock_gate.v)" \
	    FAST_EQUIV_REGISTERS=fast/equiv/none.txt FAST_EQUIV_RUN=$(EQUIV_ROOT)/equiv/fast_fill_store
	$(MAKE) --no-print-directory fast-equiv-key

# ----------------------------------------------------------------------------
# Key compare
# ----------------------------------------------------------------------------

# The grade's key_less, taken out of best select with its result registered,
# against release 1.6's operator. The bad run takes four faulty copies of the
# function, which are the edits of the five mutants that the locked
# testbench lets through, and passes only if each proof ends not equivalent.
FAST_KEY_SOURCE = $(EQUIV_ROOT)/equiv/fast_key_source
FAST_KEY_MUTANTS = less_input_inverted less_term_low less_term_inverted same_term_high
FAST_KEY_PROOF = $(MAKE) --no-print-directory fast-equiv-rtl FAST_EQUIV_TOP=ime_key_compare FAST_EQUIV_CLOCKS="'clk'" \
                 FAST_EQUIV_GOLDEN_FILES=fast/equiv/key_compare_release13.v FAST_EQUIV_REGISTERS=fast/equiv/none.txt

.PHONY: fast-equiv-key fast-equiv-key-bad
fast-equiv-key: fast-equiv-sources
	mkdir -p $(FAST_KEY_SOURCE)
	python3 scripts/key_compare_unit.py --rtl $(FAST_EQUIV_CANDIDATE_DIR)/ime_best_select.v \
	    --out $(FAST_KEY_SOURCE)/ime_key_compare.v
	$(FAST_KEY_PROOF) FAST_EQUIV_CANDIDATE_FILES=$(FAST_KEY_SOURCE)/ime_key_compare.v \
	    FAST_EQUIV_RUN=$(EQUIV_ROOT)/equiv/fast_key_compare

fast-equiv-key-bad: fast-equiv-sources
	@status=0; for mutant in $(FAST_KEY_MUTANTS); do \
	    mkdir -p $(FAST_KEY_SOURCE)/$$mutant; \
	    python3 scripts/key_compare_unit.py --rtl $(FAST_EQUIV_CANDIDATE_DIR)/ime_best_select.v \
	        --out $(FAST_KEY_SOURCE)/$$mutant/ime_key_compare.v --mutant $$mutant || exit 1; \
	    run=$(EQUIV_ROOT)/equiv/fast_key_$$mutant; \
	    $(FAST_KEY_PROOF) FAST_EQUIV_CANDIDATE_FILES=$(FAST_KEY_SOURCE)/$$mutant/ime_key_compare.v \
	        FAST_EQUIV_RUN=$$run > $(FAST_KEY_SOURCE)/$$mutant/proof.log 2>&1; \
	    if grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $$run/eqcheck.out 2>/dev/null; then \
	        echo "fast-equiv-key-bad: $$mutant refused, as it must be"; \
	    else \
	        echo "fast-equiv-key-bad: FAIL: $$mutant was not found not equivalent"; \
	        grep -h 'Verdict' $$run/eqcheck.out 2>/dev/null; status=1; \
	    fi; \
	done; exit $$status
