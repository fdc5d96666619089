# ============================================================================
# metal.mk
# Release 1.3 default weight as a metal-only fix
# ============================================================================

METAL_DIR         := $(BUILD)/metal
METAL_RTL_DIR     := $(METAL_DIR)/rtl
METAL_TB_DIR      := $(METAL_DIR)/tb
METAL_PATCHES     := $(SPARES_PATCHES) eco/metal_rtl.patch eco/metal_tb.patch
METAL_DESIGN      := eco/metal_design.json
METAL_CONFIG      := signoff/nowra_ime_metal.toml
METAL_RTL         := $(patsubst build/metal/%,$(METAL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))'))
METAL_BENCH       := $(METAL_TB_DIR)/nowra_ime_tb.sv
METAL_SYNTH_DIR   := $(METAL_DIR)/synth
METAL_NETLIST     := $(METAL_SYNTH_DIR)/nowra_ime.synth.v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The six patches go on in release order. A missing patch stops the copy
# rather than leaving it out.
METAL_SOURCE_HASH = $(shell cat rtl/*.v tb/nowra_ime_tb.sv $(METAL_PATCHES) | sha256sum | cut -c1-64)

.PHONY: metal-sources metal-sources-stamp
metal-sources: $(METAL_DIR)/sources.sha256

$(METAL_DIR)/sources.sha256: metal-sources-stamp
	@mkdir -p $(@D)
	@if ! echo '$(METAL_SOURCE_HASH)' | cmp -s - $@; then \
	    rm -rf $(METAL_RTL_DIR) $(METAL_TB_DIR) $(METAL_DIR)/apply && mkdir -p $(METAL_DIR)/apply/tb && \
	    cp -r rtl $(METAL_DIR)/apply/rtl && cp tb/nowra_ime_tb.sv $(METAL_DIR)/apply/tb/ && \
	    for patch in $(METAL_PATCHES); do \
	        patch -d $(METAL_DIR)/apply -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	    done && \
	    mv $(METAL_DIR)/apply/rtl $(METAL_RTL_DIR) && mv $(METAL_DIR)/apply/tb $(METAL_TB_DIR) && \
	    echo '$(METAL_SOURCE_HASH)' > $@ && echo "metal: patched copies in $(METAL_DIR)"; \
	fi

$(METAL_RTL) $(METAL_BENCH): $(METAL_DIR)/sources.sha256

# ----------------------------------------------------------------------------
# Bench and synthesis of the patched design
# ----------------------------------------------------------------------------

METAL_BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(METAL_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: metal-bench metal-bench-old metal-synth metal-equiv metal-function
metal-bench: metal-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=$(METAL_DIR)/bench BENCH_FILES=$(METAL_BENCH) \
	    BENCH_RTL="$(METAL_RTL)" BENCH_RUNS="$(METAL_BENCH_RUNS)"

# Runs that read the default weight or register 3, or score a reference at
# the default, which the release 1.3 bench must fail on the release 1.2 RTL
METAL_OLD_FAILS ?= test=workload test=random,seed=1 test=random,seed=2 test=ring test=ring_reset \
                   test=both_resets test=bias test=bias_resets
METAL_OLD_DIR    = $(METAL_DIR)/bench_old

metal-bench-old: metal-sources spares-sources
	@rm -f $(METAL_OLD_DIR)/*.log
	-@$(MAKE) --no-print-directory bench BENCH_DIR=$(METAL_OLD_DIR) BENCH_FILES=$(METAL_BENCH) \
	    BENCH_RTL="$(SPARES_RTL)" BENCH_RUNS="$(METAL_OLD_FAILS)"
	@status=0; \
	for run in $(METAL_OLD_FAILS); do \
	    log=$(METAL_OLD_DIR)/$${run//[=,]/_}.log; \
	    if [ ! -s $$log ]; then echo "metal-bench-old: $$run left no log"; status=1; \
	    elif ! grep -q 'BENCH FAIL' $$log; then echo "metal-bench-old: $$run passed on release 1.2"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "metal-bench-old: $(words $(METAL_OLD_FAILS)) runs fail on release 1.2 as required"; \
	exit $$status

metal-synth: $(METAL_NETLIST)

# The inner make has the release 1.3 folder as its synthesis folder and
# makes the netlist by the synthesis stage's own rule
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(METAL_SYNTH_DIR)))
$(METAL_NETLIST): metal-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_RTL_DIR=$(METAL_RTL_DIR)
endif

metal-equiv: metal-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_RTL_DIR=$(METAL_RTL_DIR) \
	    EQUIV_RTL_DIR=$(METAL_RTL_DIR) EQUIV_RUN=$(realpath $(BUILD))/equiv/metal_synth

metal-function: metal-sources
	signoff run $(METAL_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/metal_function
