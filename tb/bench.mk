# ============================================================================
# bench.mk
# Testbench builds and runs under Verilator
# ============================================================================

BENCH_DIR       := $(BUILD)/bench
BENCH_TOP       := nowra_ime_tb
BENCH_FILES     := tb/nowra_ime_tb.sv
BENCH_MODELS    := tb/models/fakeram7_64x256.v tb/kit_cell_models.sv
BENCH_RTL       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD_NS ?= 0.943
BENCH_THREADS   ?= 3
BENCH_BIN       := $(BENCH_DIR)/obj/$(BENCH_TOP)

# Runs, one a word, with commas between plusargs (as in the sign-off's run names)
BENCH_RUNS := test=workload \
              test=random,seed=1 \
              test=random,seed=2 \
              test=directed \
              test=weights \
              test=order \
              test=core_reset \
              test=ring \
              test=ring_reset \
              test=both_resets

VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS)

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_RTL) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL
bench: $(BENCH_BIN)
	@pass=0; fail=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	    args="+$${run//,/ +} +period_ns=$(BENCH_PERIOD_NS)"; \
	    log=$(BENCH_DIR)/$${run//[=,]/_}.log; \
	    t0=$$(date +%s%N); \
	    $(BENCH_BIN) $$args > $$log 2>&1; \
	    ms=$$(( ($$(date +%s%N) - t0) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        pass=$$((pass + 1)); verdict=pass; \
	    else \
	        fail=$$((fail + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-24s %-5s %6d ms  %s\n' "$$run" $$verdict $$ms \
	        "$$(grep -m1 'BENCH FAIL' $$log || grep -m1 '^FIGURE' $$log)"; \
	done; \
	echo "total $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

# One run: make bench-one TEST=random SEED=2
bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD_NS) \
	    | tee $(BENCH_DIR)/$(TEST)$(if $(SEED),_$(SEED)).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST)$(if $(SEED),_$(SEED)).log | grep -v '^ *$$' | tail -1 \
	    | grep -qx 'BENCH PASS'
