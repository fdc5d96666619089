# ============================================================================
# tools.mk
# Tool commands and options for every flow step
# ============================================================================

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# Poppy runs the bench in four states. The bench's files and runs come from
# tb/bench.mk; POPPY_RTL may point at another copy of the design.
POPPY        ?= poppy
POPPY_DIR     = $(BUILD)/bench/poppy
POPPY_FLAGS  := --timescale 1ns/1ps --threads 1 --seed 1
POPPY_RTL    ?= $(BENCH_RTL)
POPPY_FILES   = $(BENCH_MODELS) $(POPPY_RTL) $(BENCH_FILES)

# A run passes on exit 0 with BENCH PASS as its last line
POPPY_VERDICT = rc=$$?; tail -3 $(1); [ $$rc -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) \
                && [ "$$(grep -v '^ *$$' $(1) | tail -1)" = "BENCH PASS" ]

.PHONY: xcheck bench-poppy

# No control output unknown once the resets have acted
xcheck:
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(POPPY_FILES) > $(POPPY_DIR)/xcheck.f
	$(POPPY) sim -f $(POPPY_DIR)/xcheck.f --top $(BENCH_TOP) $(POPPY_FLAGS) +test=xcheck \
	    +period_ns=$(BENCH_PERIOD_NS) > $(POPPY_DIR)/xcheck.log 2>&1; \
	    $(call POPPY_VERDICT,$(POPPY_DIR)/xcheck.log)

# The same check on the patched copies of release 1.1 (eco/eco.mk)
.PHONY: eco-xcheck
eco-xcheck: eco-sources
	$(MAKE) --no-print-directory xcheck POPPY_RTL="$(ECO_RTL)" BENCH_FILES=$(ECO_BENCH) POPPY_DIR=$(ECO_DIR)/poppy

# And on those of release 1.2 (eco/spares.mk)
.PHONY: spares-xcheck
spares-xcheck: spares-sources
	$(MAKE) --no-print-directory xcheck POPPY_RTL="$(SPARES_RTL)" BENCH_FILES=$(SPARES_BENCH) \
	    POPPY_DIR=$(SPARES_DIR)/poppy

# And on those of release 1.3 (eco/metal.mk)
.PHONY: metal-xcheck
metal-xcheck: metal-sources
	$(MAKE) --no-print-directory xcheck POPPY_RTL="$(METAL_RTL)" BENCH_FILES=$(METAL_BENCH) \
	    POPPY_DIR=$(METAL_DIR)/poppy

# And for the compact derivative, which takes the release 1.6 netlist.
# COMPACT_XCHECK_RTL may name a faulty copy (make compact-checks-bad).
COMPACT_XCHECK_RTL ?= $(STATUS_RTL)
COMPACT_XCHECK_DIR ?= $(COMPACT_DIR)/poppy

.PHONY: compact-xcheck
compact-xcheck: status-sources
	$(MAKE) --no-print-directory xcheck POPPY_RTL="$(COMPACT_XCHECK_RTL)" BENCH_FILES=$(STATUS_BENCH) \
	    POPPY_DIR=$(COMPACT_XCHECK_DIR)

# And for the release 1.6 layout. STATUS_XCHECK_RTL may name a faulty copy
# (make status-checks-bad).
STATUS_XCHECK_RTL ?= $(STATUS_RTL)
STATUS_XCHECK_DIR ?= $(STATUS_DIR)/checks/xcheck

.PHONY: status-xcheck
status-xcheck: status-sources
	$(MAKE) --no-print-directory xcheck POPPY_RTL="$(STATUS_XCHECK_RTL)" BENCH_FILES=$(STATUS_BENCH) \
	    POPPY_DIR=$(STATUS_XCHECK_DIR)

# And for the 1.2 GHz grade, on its patched copies (fast/fast.mk).
# FAST_XCHECK_RTL may name a faulty copy (make fast-checks-bad).
FAST_XCHECK_RTL ?= $(FAST_RTL)
FAST_XCHECK_DIR ?= $(FAST_DIR)/checks/xcheck

.PHONY: fast-xcheck
fast-xcheck: fast-sources
	$(MAKE) --no-print-directory xcheck POPPY_RTL="$(FAST_XCHECK_RTL)" BENCH_FILES=$(FAST_BENCH) \
	    POPPY_DIR=$(FAST_XCHECK_DIR)

# One bench run in four states: make bench-poppy TEST=random SEED=2
bench-poppy:
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(POPPY_FILES) > $(POPPY_DIR)/bench.f
	$(POPPY) sim -f $(POPPY_DIR)/bench.f --top $(BENCH_TOP) $(POPPY_FLAGS) +test=$(TEST) \
	    $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(POPPY_DIR)/$(TEST)$(if $(SEED),_$(SEED)).log 2>&1; \
	    $(call POPPY_VERDICT,$(POPPY_DIR)/$(TEST)$(if $(SEED),_$(SEED)).log)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR      := $(BUILD)/synth
SYNTH_RTL_DIR  ?= rtl
SYNTH_NETLIST  := $(SYNTH_DIR)/nowra_ime.synth.v
SYNTH_THREADS  ?= 4
SYNTH_PARAMS   ?=
SYNTH_SDC      ?= constraints/func.sdc
SYNTH_LATE_MARGIN ?=
SYNTH_FAST_VT  ?=
SYNTH_INPUTS    = $(sort $(wildcard $(SYNTH_RTL_DIR)/*.v)) $(SYNTH_SDC) \
                  constraints/common.sdc tools/synth.tcl

# The stamp holds a hash of the inputs and changes only with their content,
# so a touched but unchanged file does not start a new run.
SYNTH_HASH = $(shell { sha256sum $(SYNTH_INPUTS); echo '$(SYNTH_PARAMS)$(if $(SYNTH_LATE_MARGIN), late $(SYNTH_LATE_MARGIN))$(if $(SYNTH_FAST_VT), vt $(SYNTH_FAST_VT))'; \
                       gatesyn --version; } | sha256sum | cut -c1-64)

.PHONY: synth synth-stamp
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: synth-stamp
	@mkdir -p $(@D)
	@echo '$(SYNTH_HASH)' | cmp -s - $@ || echo '$(SYNTH_HASH)' > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_RTL_DIR=$(SYNTH_RTL_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_LATE_MARGIN=$(SYNTH_LATE_MARGIN) SYNTH_FAST_VT=$(SYNTH_FAST_VT) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_PARAMS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.rpt

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# laypnr runs every layout stage. openroad reads the DEF for pictures, since
# it cannot open laypnr's databases.
PNR          = laypnr -no_init -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
OPENROAD     = openroad -no_init -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# make equiv [EQUIV_NETLIST=netlist]: the netlist against the RTL. A netlist
# with scan flops is compared with scan_en held at 0 and without the scan
# outputs, on both sides.
EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_RTL_DIR  ?= rtl
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 3600
EQUIV_HINTS    ?= $(if $(filter $(SYNTH_NETLIST),$(EQUIV_NETLIST)),$(SYNTH_DIR)/stages)
EQUIV_LIBERTY   = $(foreach vt,LVT RVT SLVT, \
                    $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                                    AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120, \
                      $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

EQUIV_COMMA    := ,
EQUIV_LIBERTY_LIST = $(subst ' ','$(EQUIV_COMMA) ',$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder behind build/, with its inputs in in/.
EQUIV_ROOT      = $(realpath $(BUILD))
EQUIV_RUN      ?= $(EQUIV_ROOT)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_SCAN_PORTS = scan_out scan_ring_out
EQUIV_STRIP     = perl -0pe 's{(module\s+nowra_ime\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); \
                    $$p =~ s/\s*\bscan_(?:ring_)?out\b\s*,?//g; $$p =~ s/,\s*$$//; "$$h$$p$$t"}se; \
                    s/\boutput(\s*\[[^\]]*\])?\s+(scan_out|scan_ring_out)\s*;/wire$$1 $$2;/g'

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@test -n '$(EQUIV_ROOT)' || { echo 'equiv: no build folder'; exit 1; }
	rm -rf $(EQUIV_RUN)
	mkdir -p $(EQUIV_RUN)/in
	if grep -q 'SDFH' $(EQUIV_NETLIST); then \
	    $(EQUIV_STRIP) $(EQUIV_NETLIST) > $(EQUIV_RUN)/in/net.v; \
	    removed="$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS))"; \
	    constants="constants: {scan_en: 0}"; \
	else \
	    cp $(EQUIV_NETLIST) $(EQUIV_RUN)/in/net.v; \
	    removed=""; constants=""; \
	fi; \
	gatesyn ref --top nowra_ime $(addprefix --lib ,$(EQUIV_LIBERTY)) $$removed \
	    -o $(EQUIV_RUN)/in/ref.v --findings $(EQUIV_RUN)/in/ref.findings \
	    $(sort $(wildcard $(EQUIV_RTL_DIR)/*.v)) > $(EQUIV_RUN)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_RUN)/ref.log; exit 1; }; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
	    -e "s|@CONSTANTS@|$$constants|" \
	    -e "s|@HINTS@|$(if $(EQUIV_HINTS),'in/stages')|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv.yaml.in > $(EQUIV_RUN)/job.yaml
	$(if $(EQUIV_HINTS),cp -r $(EQUIV_HINTS) $(EQUIV_RUN)/in/stages)
	cd $(EQUIV_RUN) && /usr/bin/time -f 'eqcheck wall %e s, peak %M kB' \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out; tail -1 eqcheck.out; exit $$status

# The 1.2 GHz grade's RTL against release 1.3's
include tools/fast_equiv.mk
include tools/fast_equiv_select.mk
include tools/fast_equiv_align.mk
