# ============================================================================
# handoff.mk
# Timing views checked against the block's own timing
# ============================================================================

# make handoff-check [BACKEND_DIR=layout] [HANDOFF_DIR=views]: every port of
# the views of HANDOFF_DIR against the layout of BACKEND_DIR, at SS, TT and
# FF. Nothing is rebuilt, so a missing layout or view fails the check.
HANDOFF_CHECK_DIR   ?= $(BUILD)/handoff_check
HANDOFF_CHECK_SLEW  ?= 20
HANDOFF_CHECK_LOAD  ?= 5
HANDOFF_CORNERS     := SS TT FF
HANDOFF_CHECK_REPORT = $(HANDOFF_CHECK_DIR)/check_views.rpt

# The resets are timed in the block against a maximum delay with the clock
# latency ignored (constraints, reset section), which a timing view cannot
# hold, so their setup arcs are known to differ.
HANDOFF_RESET_REASON = bound by a maximum delay from the port in the block; the chip takes the bound from the SDC
HANDOFF_LISTED = --listed 'rst_n=$(HANDOFF_RESET_REASON)' --listed 'ring_rst_n=$(HANDOFF_RESET_REASON)'

.PHONY: handoff-check handoff-check-timing handoff-check-bad

handoff-check: handoff-check-timing
	python3 scripts/check_views.py --views $(HANDOFF_DIR) --timing $(HANDOFF_CHECK_DIR) \
	    $(HANDOFF_LISTED) > $(HANDOFF_CHECK_REPORT); status=$$?; \
	    grep -v -E ' (agree|no arc) ' $(HANDOFF_CHECK_REPORT); \
	    echo "handoff check: every port in $(HANDOFF_CHECK_REPORT)"; exit $$status

# One session a corner, since a session with several corners mixes their
# clock-to-output
handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff check: $$corner timing of $(abspath $(BACKEND_DIR))"; \
	    rm -f $(HANDOFF_CHECK_DIR)/timing_$$corner.txt; \
	    BACKEND_BUILD=$(abspath $(BACKEND_DIR)) FLOW_SDC=constraints/func.sdc CHECK_CORNER=$$corner \
	    CHECK_SLEW=$(HANDOFF_CHECK_SLEW) CHECK_LOAD=$(HANDOFF_CHECK_LOAD) \
	    CHECK_TIMING=$(abspath $(HANDOFF_CHECK_DIR))/timing_$$corner.txt \
	    $(PNR) scripts/check_views.tcl > $(HANDOFF_CHECK_DIR)/timing_$$corner.log 2>&1 \
	    || { grep -h 'FAIL\|FLOW-ERROR' $(HANDOFF_CHECK_DIR)/timing_$$corner.log; \
	         tail -5 $(HANDOFF_CHECK_DIR)/timing_$$corner.log; exit 1; }; \
	done

# The comparison on inputs that it must refuse, from the timing of the last
# handoff-check: the SS view in place of the FF one, a view with an attribute
# that the check does not know, and an FF timing without one port. Each must
# fail for this target to pass.
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad

handoff-check-bad:
	@for corner in $(HANDOFF_CORNERS); do test -f $(HANDOFF_CHECK_DIR)/timing_$$corner.txt \
	    || { echo "handoff check: no $$corner timing, run make handoff-check first"; exit 1; }; done
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/swapped $(HANDOFF_BAD_DIR)/unknown $(HANDOFF_BAD_DIR)/missing
	cp $(HANDOFF_DIR)/nowra_ime_SS.lib $(HANDOFF_BAD_DIR)/swapped/nowra_ime_FF.lib
	! python3 scripts/check_views.py --views $(HANDOFF_BAD_DIR)/swapped --timing $(HANDOFF_CHECK_DIR) \
	    --corner FF > $(HANDOFF_BAD_DIR)/swapped.rpt
	@tail -1 $(HANDOFF_BAD_DIR)/swapped.rpt
	sed '0,/max_transition :/s//max_slew :/' $(HANDOFF_DIR)/nowra_ime_FF.lib > $(HANDOFF_BAD_DIR)/unknown/nowra_ime_FF.lib
	! python3 scripts/check_views.py --views $(HANDOFF_BAD_DIR)/unknown --timing $(HANDOFF_CHECK_DIR) \
	    --corner FF > $(HANDOFF_BAD_DIR)/unknown.rpt
	@tail -1 $(HANDOFF_BAD_DIR)/unknown.rpt
	awk '/^path / { skip = ($$3 == "cur_valid") } !skip' $(HANDOFF_CHECK_DIR)/timing_FF.txt \
	    > $(HANDOFF_BAD_DIR)/missing/timing_FF.txt
	! python3 scripts/check_views.py --views $(HANDOFF_DIR) --timing $(HANDOFF_BAD_DIR)/missing \
	    --corner FF > $(HANDOFF_BAD_DIR)/missing.rpt
	@grep -h 'MISSING' $(HANDOFF_BAD_DIR)/missing.rpt; tail -1 $(HANDOFF_BAD_DIR)/missing.rpt
	! python3 scripts/check_views.py --views $(HANDOFF_DIR) --timing $(HANDOFF_CHECK_DIR) --corner FF \
	    --listed 'cur_valid=listed although it agrees' > $(HANDOFF_BAD_DIR)/listed.rpt
	@tail -1 $(HANDOFF_BAD_DIR)/listed.rpt
