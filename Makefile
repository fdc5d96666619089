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
include flow/handoff.mk

# Release 1.1 ECO
include eco/eco.mk

.PHONY: all test ci signoff signoff-function equiv-placed early clean
all: place

# Continuous integration
test: ci

ci: model-check signoff-function flow-ci equiv-placed early check-floorplan

signoff-function:
	signoff run signoff/nowra_ime.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function

equiv-placed: flow-ci
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

early: flow-ci
	signoff run signoff/nowra_ime.toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Whole sign-off from the committed files: layout to GDS, hand-off views, the
# project's own checks and the sign-off command, reporting every failure
signoff: backend handoff
	@failed=""; \
	$(MAKE) --no-print-directory -k own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	signoff run signoff/nowra_ime.toml -j $(THREADS) --out $(BUILD)/signoff/nowra_ime || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all passed"

clean:
	rm -rf $(BUILD)/*
