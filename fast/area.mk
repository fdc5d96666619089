# ============================================================================
# area.mk
# Counted area of the grade against release 1.6
# ============================================================================

# The outline rule counts every flop at its scan twin's area, the macros and
# the taps. Release 1.6's core and its taps stay with the grade.
FAST_AREA_NETLIST    ?= $(BUILD)/fast/synth/nowra_ime.synth.v
FAST_AREA_REFERENCE  ?= $(STATUS_NETLIST)
FAST_AREA_CORE       := 314.280 209.520
FAST_AREA_TAPS       := 6416
FAST_AREA_LIMIT_PCT  := 52.05
FAST_AREA_DIR        ?= $(BUILD)/fast/area
FAST_AREA_CHECK       = python3 scripts/check_counted_area.py $(addprefix --lef ,$(FLOW_LEFS)) \
                        --core $(FAST_AREA_CORE) --taps $(FAST_AREA_TAPS) --limit $(FAST_AREA_LIMIT_PCT)

# Flops added to the reference for the larger copy
FAST_AREA_EXTRA_FLOPS := 64
FAST_AREA_ADD          = awk -v cell='$(1)' -v extra=$(2) '/^endmodule/ && !done { \
                             for (i = 0; i < extra; i++) printf "  %s area_extra_%d ( );\n", cell, i; done = 1 } \
                             { print }' $(FAST_AREA_REFERENCE)

# Each bad case must fail with its own line: name, grade, reference, words
FAST_AREA_BAD_CASES    = larger:larger:reference:more_than_the_reference \
                         limit:reference:larger:above_$(FAST_AREA_LIMIT_PCT)% \
                         unknown:unknown:reference:which_no_LEF_defines \
                         unparsed:unparsed:reference:cannot_read

.PHONY: fast-area-check fast-area-check-bad
fast-area-check: $(FAST_AREA_NETLIST) $(FAST_AREA_REFERENCE)
	$(FAST_AREA_CHECK) --reference $(FAST_AREA_REFERENCE) $(FAST_AREA_NETLIST)

# The release 1.6 netlist is above the limit by itself, so the larger copy
# is also taken as the bound of that netlist, which then fails on the limit
# alone.
fast-area-check-bad: $(FAST_AREA_REFERENCE)
	mkdir -p $(FAST_AREA_DIR)
	cp $(FAST_AREA_REFERENCE) $(FAST_AREA_DIR)/reference.synth.v
	$(call FAST_AREA_ADD,DFFHQNx1_ASAP7_75t_R,$(FAST_AREA_EXTRA_FLOPS)) > $(FAST_AREA_DIR)/larger.synth.v
	$(call FAST_AREA_ADD,NOSUCHCELL_ASAP7_75t_R,1) > $(FAST_AREA_DIR)/unknown.synth.v
	sed '0,/^  wire /s//  wire wire /' $(FAST_AREA_REFERENCE) > $(FAST_AREA_DIR)/unparsed.synth.v
	@for case in $(FAST_AREA_BAD_CASES); do \
	    set -- $$(echo $$case | tr ':' ' '); words=$$(echo $$4 | tr '_' ' '); \
	    log=$(FAST_AREA_DIR)/$$1.log; \
	    if $(FAST_AREA_CHECK) --reference $(FAST_AREA_DIR)/$$3.synth.v $(FAST_AREA_DIR)/$$2.synth.v > $$log 2>&1; then \
	        cat $$log; echo "fast-area-check-bad: FAIL: case $$1 passed"; exit 1; \
	    fi; \
	    if ! grep 'FAIL' $$log | grep -q "$$words"; then \
	        cat $$log; echo "fast-area-check-bad: FAIL: case $$1 failed without '$$words'"; exit 1; \
	    fi; \
	    echo "fast-area-check-bad: case $$1: $$(grep -m1 'FAIL' $$log)"; \
	done
	@echo 'fast-area-check-bad: PASS (every bad case fails)'
