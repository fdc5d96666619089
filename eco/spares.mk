# ============================================================================
# spares.mk
# Release 1.2 revision register as an ECO on release 1.1
# ============================================================================

SPARES_DIR        := $(BUILD)/spares
SPARES_RTL_DIR    := $(SPARES_DIR)/rtl
SPARES_TB_DIR     := $(SPARES_DIR)/tb
SPARES_PATCHES    := $(ECO_RTL_PATCH) $(ECO_TB_PATCH) eco/revision_rtl.patch eco/revision_tb.patch
SPARES_DESIGN     := eco/spares_design.json
SPARES_CONFIG     := signoff/nowra_ime_spares.toml
SPARES_RTL        := $(patsubst build/spares/%,$(SPARES_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARES_DESIGN)"))["files"]))'))
SPARES_BENCH      := $(SPARES_TB_DIR)/nowra_ime_tb.sv
SPARES_SYNTH_DIR  := $(SPARES_DIR)/synth
SPARES_NETLIST    := $(SPARES_SYNTH_DIR)/nowra_ime.synth.v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The four patches go on in order, those of release 1.1 first. A missing
# patch stops the copy rather than leaving it out.
SPARES_SOURCE_HASH = $(shell cat rtl/*.v tb/nowra_ime_tb.sv $(SPARES_PATCHES) | sha256sum | cut -c1-64)

.PHONY: spares-sources spares-sources-stamp
spares-sources: $(SPARES_DIR)/sources.sha256

$(SPARES_DIR)/sources.sha256: spares-sources-stamp
	@mkdir -p $(@D)
	@if ! echo '$(SPARES_SOURCE_HASH)' | cmp -s - $@; then \
	    rm -rf $(SPARES_RTL_DIR) $(SPARES_TB_DIR) $(SPARES_DIR)/apply && mkdir -p $(SPARES_DIR)/apply/tb && \
	    cp -r rtl $(SPARES_DIR)/apply/rtl && cp tb/nowra_ime_tb.sv $(SPARES_DIR)/apply/tb/ && \
	    for patch in $(SPARES_PATCHES); do \
	        patch -d $(SPARES_DIR)/apply -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	    done && \
	    mv $(SPARES_DIR)/apply/rtl $(SPARES_RTL_DIR) && mv $(SPARES_DIR)/apply/tb $(SPARES_TB_DIR) && \
	    echo '$(SPARES_SOURCE_HASH)' > $@ && echo "spares: patched copies in $(SPARES_DIR)"; \
	fi

$(SPARES_RTL) $(SPARES_BENCH): $(SPARES_DIR)/sources.sha256

# ----------------------------------------------------------------------------
# Bench and synthesis of the patched design
# ----------------------------------------------------------------------------

SPARES_BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(SPARES_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: spares-bench spares-synth spares-equiv spares-function
spares-bench: spares-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=$(SPARES_DIR)/bench BENCH_FILES=$(SPARES_BENCH) \
	    BENCH_RTL="$(SPARES_RTL)" BENCH_RUNS="$(SPARES_BENCH_RUNS)"

spares-synth: $(SPARES_NETLIST)

# As for release 1.1, the inner make has the spares' folder as its synthesis
# folder and makes the netlist by the synthesis stage's own rule
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(SPARES_SYNTH_DIR)))
$(SPARES_NETLIST): spares-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SPARES_SYNTH_DIR) SYNTH_RTL_DIR=$(SPARES_RTL_DIR)
endif

# The synthesis folder goes with its sources, so that the inner make takes
# the netlist as built and never synthesizes release 1.0 into it
spares-equiv: spares-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(SPARES_SYNTH_DIR) SYNTH_RTL_DIR=$(SPARES_RTL_DIR) \
	    EQUIV_RTL_DIR=$(SPARES_RTL_DIR) EQUIV_RUN=$(realpath $(BUILD))/equiv/spares_synth

spares-function: spares-sources
	signoff run $(SPARES_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/spares_function
