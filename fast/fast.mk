# ============================================================================
# fast.mk
# Sources, bench and synthesis of the 1.2 GHz grade
# ============================================================================

FAST_DIR          ?= $(BUILD)/fast
FAST_RTL_DIR      := $(FAST_DIR)/rtl
FAST_TB_DIR       := $(FAST_DIR)/tb
FAST_PATCHES      := $(STATUS_PATCHES) eco/fast_rtl.patch
FAST_DESIGN       := fast/design.json
FAST_CONFIG       := signoff/nowra_ime_fast.toml
FAST_SDC          := fast/constraints/func.sdc
FAST_RTL          := $(patsubst build/fast/%,$(FAST_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))'))
FAST_BENCH        := $(FAST_TB_DIR)/nowra_ime_tb.sv
FAST_SYNTH_DIR    := $(FAST_DIR)/synth
FAST_NETLIST      := $(FAST_SYNTH_DIR)/nowra_ime.synth.v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The release 1.6 copies with the grade's patch on top. The bench is release
# 1.6's and no patch of the grade touches it.
FAST_SOURCE_HASH = $(shell cat rtl/*.v tb/nowra_ime_tb.sv $(FAST_PATCHES) | sha256sum | cut -c1-64)

.PHONY: fast-sources fast-sources-stamp
fast-sources: $(FAST_DIR)/sources.sha256

$(FAST_DIR)/sources.sha256: fast-sources-stamp
	@mkdir -p $(@D)
	@if ! echo '$(FAST_SOURCE_HASH)' | cmp -s - $@; then \
	    rm -rf $(FAST_RTL_DIR) $(FAST_TB_DIR) $(FAST_DIR)/apply && mkdir -p $(FAST_DIR)/apply/tb && \
	    cp -r rtl $(FAST_DIR)/apply/rtl && cp tb/nowra_ime_tb.sv $(FAST_DIR)/apply/tb/ && \
	    for patch in $(FAST_PATCHES); do \
	        patch -d $(FAST_DIR)/apply -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	    done && \
	    mv $(FAST_DIR)/apply/rtl $(FAST_RTL_DIR) && mv $(FAST_DIR)/apply/tb $(FAST_TB_DIR) && \
	    echo '$(FAST_SOURCE_HASH)' > $@ && echo "fast: patched copies in $(FAST_DIR)"; \
	fi

$(FAST_RTL) $(FAST_BENCH): $(FAST_DIR)/sources.sha256

# ----------------------------------------------------------------------------
# Bench, function and synthesis
# ----------------------------------------------------------------------------

# The locked bench runs at its default period and at the grade's
FAST_BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: fast-bench fast-bench-833 fast-function fast-synth
fast-bench: fast-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=$(FAST_DIR)/bench BENCH_FILES=$(FAST_BENCH) \
	    BENCH_RTL="$(FAST_RTL)" BENCH_RUNS="$(FAST_BENCH_RUNS)"

fast-bench-833: fast-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=$(FAST_DIR)/bench_833 BENCH_FILES=$(FAST_BENCH) \
	    BENCH_RTL="$(FAST_RTL)" BENCH_RUNS="$(FAST_BENCH_RUNS)" BENCH_PERIOD_NS=0.833

fast-function: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/fast_function

fast-synth: $(FAST_NETLIST)

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(FAST_SYNTH_DIR)))
$(FAST_NETLIST): fast-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_RTL_DIR=$(FAST_RTL_DIR) SYNTH_SDC=$(FAST_SDC)
endif
include fast/layout.mk
include fast/area.mk
include fast/spares.mk
include fast/checks.mk
include fast/equiv_select.mk
include fast/equiv_align.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: fast-function-ci fast-equiv-placed fast-early

# The function groups but mutants and coverage, for time
fast-function-ci: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/fast_ci

# The placed and stitched netlist against the grade's RTL. The floorplan
# takes the revision tie cells out for the spare stage, so they are put back
# in a copy first.
fast-equiv-placed: fast-flow-ci
	python3 scripts/revision_ties_netlist.py $(FAST_FLOW)/5_stitch.v --ties $(FAST_FLOW)/reports/revision_ties.txt \
	    --out $(FAST_FLOW)/5_stitch_ties.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FAST_FLOW)/5_stitch_ties.v EQUIV_RTL_DIR=$(FAST_RTL_DIR)

fast-early: fast-flow-ci
	signoff run $(FAST_CONFIG) --early $(FAST_FLOW)/5_stitch.def -j $(THREADS) --out $(BUILD)/signoff/fast_early
