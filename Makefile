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

.PHONY: all test ci signoff clean
all: status-spares-layout

# Continuous integration
test: ci

# Two chains side by side on cores of their own: release 1.6 with the
# compact derivative, and the 1.2 GHz grade. Every part runs even where
# another fails, and its time is printed.
CI_RELEASE       = model-check status-function status-bench-old status-flow-ci status-equiv-placed status-early \
                   compact-ci
CI_FAST          = fast-function-ci fast-synth fast-area-check fast-flow-ci fast-equiv-units \
                   fast-equiv-key-bad fast-equiv-select fast-equiv-select-bad fast-equiv-placed fast-early
CI_FAST_THREADS ?= 6
# Both chains read the release 1.6 netlist, which the first to need it
# synthesizes while the other waits
CI_LOCKED        = status-flow-ci fast-area-check

# $(call ci_chain,TARGETS,OPTIONS,NAME): each target in turn, with its time
define ci_chain
	failed=""; for target in $(1); do \
	    start=$$(date +%s); \
	    lock=""; case " $(CI_LOCKED) " in *" $$target "*) lock="flock $(BUILD)/ci/status_synth.lock";; esac; \
	    $$lock $(MAKE) --no-print-directory $$target $(2) || failed="$$failed $$target"; \
	    echo "ci $(3): $$target $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed" ] || { echo "ci $(3): failed:$$failed"; exit 1; }
endef

ci: status-sources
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

# Whole sign-off from the committed files: the three layouts of release
# 1.6's function (the layout on release 1.3's outline, the compact derivative
# and the 1.2 GHz grade) to GDS with their hand-off views, the project's own
# checks on each and the sign-off command on each configuration, reporting
# every failure. The sign-off runs go one after the other, for memory.
# SIGNOFF_OPTIONS passes options to each run, such as --record.
SIGNOFF_OPTIONS ?=

signoff: status-spares-layout status-handoff compact-spares-layout compact-handoff fast-spares-layout fast-handoff
	@failed=""; \
	$(MAKE) --no-print-directory status-bench-old || failed="$$failed status-bench-old"; \
	$(MAKE) --no-print-directory -k status-own-checks || failed="$$failed status-own-checks"; \
	$(MAKE) --no-print-directory status-spares-check || failed="$$failed status-spares-check"; \
	$(MAKE) --no-print-directory status-handoff-check || failed="$$failed status-handoff-check"; \
	signoff run $(STATUS_CONFIG) $(SIGNOFF_OPTIONS) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_status \
	    || failed="$$failed signoff-status"; \
	$(MAKE) --no-print-directory -k compact-own-checks || failed="$$failed compact-own-checks"; \
	$(MAKE) --no-print-directory compact-spares-check || failed="$$failed compact-spares-check"; \
	$(MAKE) --no-print-directory compact-handoff-check || failed="$$failed compact-handoff-check"; \
	signoff run signoff/nowra_ime_compact.toml $(SIGNOFF_OPTIONS) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_compact \
	    || failed="$$failed signoff-compact"; \
	$(MAKE) --no-print-directory fast-area-check || failed="$$failed fast-area-check"; \
	$(MAKE) --no-print-directory fast-equiv-units || failed="$$failed fast-equiv-units"; \
	$(MAKE) --no-print-directory fast-equiv-select || failed="$$failed fast-equiv-select"; \
	$(MAKE) --no-print-directory fast-equiv-align || failed="$$failed fast-equiv-align"; \
	$(MAKE) --no-print-directory -k fast-own-checks || failed="$$failed fast-own-checks"; \
	$(MAKE) --no-print-directory fast-spares-check || failed="$$failed fast-spares-check"; \
	$(MAKE) --no-print-directory fast-handoff-check || failed="$$failed fast-handoff-check"; \
	$(MAKE) --no-print-directory fast-lef-check || failed="$$failed fast-lef-check"; \
	signoff run $(FAST_CONFIG) $(SIGNOFF_OPTIONS) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_fast \
	    || failed="$$failed signoff-fast"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all passed"

clean:
	rm -rf $(BUILD)/*
