# ============================================================================
# Makefile
# Builds, tests and signs off the Nowra-IME block
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
export THREADS

# Tool commands and steps
include tools/tools.mk

# Reference model and test cases
include model/model.mk

# Testbench
include tb/bench.mk

# Layout flow
include flow/flow.mk
include flow/backend.mk

.PHONY: all test ci signoff-function equiv-placed early clean
all: place

# Continuous integration
test: ci

ci: model-check signoff-function flow-ci equiv-placed early check-floorplan

signoff-function:
	signoff run signoff/nowra_ime.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

equiv-placed: flow-ci
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

early: flow-ci
	signoff run signoff/nowra_ime.toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*
