# ============================================================================
# status.mk
# Release 1.6 sources, bench and synthesis
# ============================================================================

STATUS_DIR        := $(BUILD)/status
STATUS_RTL_DIR    := $(STATUS_DIR)/rtl
STATUS_TB_DIR     := $(STATUS_DIR)/tb
STATUS_PATCHES    := $(METAL_PATCHES) eco/status_rtl.patch eco/status_tb.patch
STATUS_DESIGN     := status/design.json
STATUS_CONFIG     := signoff/nowra_ime_status.toml
STATUS_RTL        := $(patsubst build/status/%,$(STATUS_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATUS_DESIGN)"))["files"]))'))
STATUS_BENCH      := $(STATUS_TB_DIR)/nowra_ime_tb.sv
STATUS_SYNTH_DIR  := $(STATUS_DIR)/synth
STATUS_NETLIST    := $(STATUS_SYNTH_DIR)/nowra_ime.synth.v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# Release 1.3's six patches and the two of release 1.6, in release order
STATUS_SOURCE_HASH = $(shell cat rtl/*.v tb/nowra_ime_tb.sv $(STATUS_PATCHES) | sha256sum | cut -c1-64)

.PHONY: status-sources status-sources-stamp
status-sources: $(STATUS_DIR)/sources.sha256

$(STATUS_DIR)/sources.sha256: status-sources-stamp
	@mkdir -p $(@D)
	@if ! echo '$(STATUS_SOURCE_HASH)' | cmp -s - $@; then \
	    rm -rf $(STATUS_RTL_DIR) $(STATUS_TB_DIR) $(STATUS_DIR)/apply && mkdir -p $(STATUS_DIR)/apply/tb && \
	    cp -r rtl $(STATUS_DIR)/apply/rtl && cp tb/nowra_ime_tb.sv $(STATUS_DIR)/apply/tb/ && \
	    for patch in $(STATUS_PATCHES); do \
	        patch -d $(STATUS_DIR)/apply -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	    done && \
	    mv $(STATUS_DIR)/apply/rtl $(STATUS_RTL_DIR) && mv $(STATUS_DIR)/apply/tb $(STATUS_TB_DIR) && \
	    echo '$(STATUS_SOURCE_HASH)' > $@ && echo "status: patched copies in $(STATUS_DIR)"; \
	fi

$(STATUS_RTL) $(STATUS_BENCH): $(STATUS_DIR)/sources.sha256

# ----------------------------------------------------------------------------
# Bench and synthesis
# ----------------------------------------------------------------------------

STATUS_BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(STATUS_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: status-bench status-bench-old status-synth status-equiv status-function status-ci
status-bench: status-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=$(STATUS_DIR)/bench BENCH_FILES=$(STATUS_BENCH) \
	    BENCH_RTL="$(STATUS_RTL)" BENCH_RUNS="$(STATUS_BENCH_RUNS)"

# Runs that read STATUS after a ring reset or register 3, which the release
# 1.6 bench must fail on the release 1.3 RTL
STATUS_OLD_FAILS ?= test=random,seed=1 test=random,seed=2 test=ring test=ring_reset test=ring_reset_status
STATUS_OLD_DIR    = $(STATUS_DIR)/bench_old

status-bench-old: status-sources metal-sources
	@rm -f $(STATUS_OLD_DIR)/*.log
	-@$(MAKE) --no-print-directory bench BENCH_DIR=$(STATUS_OLD_DIR) BENCH_FILES=$(STATUS_BENCH) \
	    BENCH_RTL="$(METAL_RTL)" BENCH_RUNS="$(STATUS_OLD_FAILS)"
	@status=0; \
	for run in $(STATUS_OLD_FAILS); do \
	    log=$(STATUS_OLD_DIR)/$${run//[=,]/_}.log; \
	    case $$run in test=ring_reset_status) want='STATUS read[ 0-9]* after a ring reset';; *) want='';; esac; \
	    if [ ! -s $$log ]; then echo "status-bench-old: $$run left no log"; status=1; \
	    elif ! grep -q 'BENCH FAIL' $$log; then echo "status-bench-old: $$run passed on release 1.3"; status=1; \
	    elif ! grep -m1 'BENCH FAIL' $$log | grep -q "$$want"; then \
	        echo "status-bench-old: $$run failed on release 1.3 but not at its STATUS check: $$(grep -m1 'BENCH FAIL' $$log)"; \
	        status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "status-bench-old: $(words $(STATUS_OLD_FAILS)) runs fail on release 1.3 as required"; \
	exit $$status

status-synth: $(STATUS_NETLIST)

# The inner make has the release 1.6 folder as its synthesis folder and
# makes the netlist by the synthesis stage's own rule
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(STATUS_SYNTH_DIR)))
$(STATUS_NETLIST): status-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(STATUS_SYNTH_DIR) SYNTH_RTL_DIR=$(STATUS_RTL_DIR)
endif

status-equiv: status-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(STATUS_SYNTH_DIR) SYNTH_RTL_DIR=$(STATUS_RTL_DIR) \
	    EQUIV_RTL_DIR=$(STATUS_RTL_DIR) EQUIV_RUN=$(realpath $(BUILD))/equiv/status_synth

status-function: status-sources
	signoff run $(STATUS_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/status_function

status-ci: status-sources
	signoff run $(STATUS_CONFIG) --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff/status_ci
include status/layout.mk
include status/spares.mk
include status/checks.mk
