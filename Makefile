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

# Release 1.2 revision register and spare cells
include eco/spares.mk
include eco/spares_layout.mk
include eco/spares_checks.mk

# Release 1.3 metal-only fix
include eco/metal.mk
include eco/metal_layout.mk
include eco/metal_checks.mk

# Release 1.6 status fix and its layout
include status/status.mk

# Compact derivative
include compact/compact.mk

# Release 1.5 speed grade
include fast/fast.mk

.PHONY: all test ci signoff signoff-function eco-function spares-ci metal-ci equiv-placed early clean
all: place

# Continuous integration
test: ci

# Two chains side by side on cores of their own: releases 1.0 to 1.4, and
# the 1.2 GHz grade. Every part runs even where another fails, and its time
# is printed.
CI_RELEASE       = model-check signoff-function eco-function spares-ci metal-ci metal-bench-old flow-ci \
                   equiv-placed early check-floorplan compact-ci
CI_FAST          = metal-synth fast-function-ci fast-synth fast-area-check fast-flow-ci fast-equiv-units \
                   fast-equiv-key-bad fast-equiv-select fast-equiv-select-bad fast-equiv-placed fast-early
CI_FAST_THREADS ?= 6
# Both chains read the release 1.3 netlist, which the first to need it
# synthesizes while the other waits
CI_LOCKED        = metal-synth compact-ci

# $(call ci_chain,TARGETS,OPTIONS,NAME): each target in turn, with its time
define ci_chain
	failed=""; for target in $(1); do \
	    start=$$(date +%s); \
	    lock=""; case " $(CI_LOCKED) " in *" $$target "*) lock="flock $(BUILD)/ci/metal_synth.lock";; esac; \
	    $$lock $(MAKE) --no-print-directory $$target $(2) || failed="$$failed $$target"; \
	    echo "ci $(3): $$target $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || { echo "ci $(3): failed:$$failed"; exit 1; }
endef

ci: metal-sources
	@mkdir -p $(BUILD)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-fast > $(BUILD)/ci/fast.log 2>&1 & fast=$$!; \
	$(MAKE) --no-print-directory ci-release; release=$$?; \
	wait $$fast; fast_status=$$?; \
	cat $(BUILD)/ci/fast.log; \
	echo "ci: both chains $$(( $$(date +%s) - start )) s"; \
	[ $$release -eq 0 ] && [ $$fast_status -eq 0 ]

.PHONY: ci-release ci-fast
ci-release:
	@$(call ci_chain,$(CI_RELEASE),,release)

ci-fast:
	@$(call ci_chain,$(CI_FAST),THREADS=$(CI_FAST_THREADS) SYNTH_THREADS=$(CI_FAST_THREADS) EQUIV_THREADS=$(CI_FAST_THREADS),grade)

signoff-function:
	signoff run signoff/nowra_ime.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/function

# The same groups for release 1.1, on the patched copies
eco-function: eco-sources
	signoff run signoff/nowra_ime_eco.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/eco_function

# The function groups but mutants and coverage for release 1.2, for time
spares-ci: spares-sources
	signoff run signoff/nowra_ime_spares.toml --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff/spares_ci

# And for release 1.3
metal-ci: metal-sources
	signoff run signoff/nowra_ime_metal.toml --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD)/signoff/metal_ci

equiv-placed: flow-ci
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

early: flow-ci
	signoff run signoff/nowra_ime.toml --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Whole sign-off from the committed files: the six layouts (release 1.0, its
# ECO release 1.1, release 1.2 on top of that, the metal-only release 1.3 on
# release 1.2, the compact derivative of release 1.4 from the release 1.3
# netlist and the 1.2 GHz grade of release 1.5) to GDS, the hand-off views of
# releases 1.2 to 1.5, the project's own checks on each and the sign-off
# command on each configuration, reporting every failure. The release 1.3 layout is made from
# release 1.2 alone, so its reference netlist for equivalence is synthesized
# here. The sign-off runs go one after the other, for memory.
signoff: backend eco-timing spares-timing spares-handoff metal-timing metal-synth handoff \
         compact-spares-layout compact-handoff fast-spares-layout fast-handoff
	@failed=""; \
	$(MAKE) --no-print-directory -k own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	signoff run signoff/nowra_ime.toml -j $(THREADS) --out $(BUILD)/signoff/nowra_ime || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory -k eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) --no-print-directory eco-frozen-check || failed="$$failed eco-frozen-check"; \
	$(MAKE) --no-print-directory eco-xcheck || failed="$$failed eco-xcheck"; \
	signoff run signoff/nowra_ime_eco.toml -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_eco \
	    || failed="$$failed signoff-eco"; \
	$(MAKE) --no-print-directory -k spares-own-checks || failed="$$failed spares-own-checks"; \
	$(MAKE) --no-print-directory spares-handoff-check || failed="$$failed spares-handoff-check"; \
	$(MAKE) --no-print-directory spares-frozen-check || failed="$$failed spares-frozen-check"; \
	$(MAKE) --no-print-directory spares-xcheck || failed="$$failed spares-xcheck"; \
	signoff run signoff/nowra_ime_spares.toml -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_spares \
	    || failed="$$failed signoff-spares"; \
	$(MAKE) --no-print-directory -k metal-own-checks || failed="$$failed metal-own-checks"; \
	$(MAKE) --no-print-directory metal-handoff-check || failed="$$failed metal-handoff-check"; \
	$(MAKE) --no-print-directory metal-xcheck || failed="$$failed metal-xcheck"; \
	signoff run signoff/nowra_ime_metal.toml -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_metal \
	    || failed="$$failed signoff-metal"; \
	$(MAKE) --no-print-directory -k compact-own-checks || failed="$$failed compact-own-checks"; \
	$(MAKE) --no-print-directory compact-spares-check || failed="$$failed compact-spares-check"; \
	$(MAKE) --no-print-directory compact-handoff-check || failed="$$failed compact-handoff-check"; \
	signoff run signoff/nowra_ime_compact.toml -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_compact \
	    || failed="$$failed signoff-compact"; \
	$(MAKE) --no-print-directory fast-area-check || failed="$$failed fast-area-check"; \
	$(MAKE) --no-print-directory fast-equiv-units || failed="$$failed fast-equiv-units"; \
	$(MAKE) --no-print-directory fast-equiv-select || failed="$$failed fast-equiv-select"; \
	$(MAKE) --no-print-directory fast-equiv-align || failed="$$failed fast-equiv-align"; \
	$(MAKE) --no-print-directory -k fast-own-checks || failed="$$failed fast-own-checks"; \
	$(MAKE) --no-print-directory fast-spares-check || failed="$$failed fast-spares-check"; \
	$(MAKE) --no-print-directory fast-handoff-check || failed="$$failed fast-handoff-check"; \
	$(MAKE) --no-print-directory fast-lef-check || failed="$$failed fast-lef-check"; \
	signoff run $(FAST_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_fast \
	    || failed="$$failed signoff-fast"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all passed"

clean:
	rm -rf $(BUILD)/*
