# ============================================================================
# handoff.mk
# Timing views checked against the block's own timing
# ============================================================================

# make handoff-check [BACKEND_DIR=layout] [HANDOFF_DIR=views]: every port of
# the views of HANDOFF_DIR against the layout of BACKEND_DIR, in func and
# shift at SS, TT and FF. Nothing is rebuilt, so a missing layout or view
# fails the check.
HANDOFF_CHECK_DIR   ?= $(BUILD)/handoff_check
HANDOFF_CHECK_SLEW  ?= 20
HANDOFF_CHECK_LOAD  ?= 5
HANDOFF_CORNERS     := SS TT FF
HANDOFF_MODES       := func shift

# The views, timing and report of func are named without the mode
# (nowra_ime_SS.lib, timing_SS.txt, check_views.rpt), those of shift with it
# (nowra_ime_shift_SS.lib, timing_shift_SS.txt, check_views_shift.rpt).
handoff_report = $(HANDOFF_CHECK_DIR)/check_views$(if $(filter func,$(1)),,_$(1)).rpt

# The resets are timed in the block against a maximum delay with the clock
# latency ignored (constraints, reset section), which a timing view cannot
# hold, so their setup arcs are known to differ in both modes.
HANDOFF_RESET_REASON = bound by a maximum delay from the port in the block; the chip takes the bound from the SDC
HANDOFF_LISTED = --listed 'rst_n=$(HANDOFF_RESET_REASON)' --listed 'ring_rst_n=$(HANDOFF_RESET_REASON)'

# Ports without an arc, in the views as in the block
HANDOFF_NO_ARC       = --no-arc 'seed_data[7:5]=reserved, read by no register' \
                       --no-arc 'res_data[127:115]=reserved, tied low'
HANDOFF_NO_ARC_func  = $(HANDOFF_NO_ARC) --no-arc 'scan_en=held at 0 by case analysis' \
                       --no-arc 'scan_mode=held at 0 by case analysis'
HANDOFF_NO_ARC_shift = $(HANDOFF_NO_ARC) --no-arc 'scan_en=held at 1 by case analysis' \
                       --no-arc 'scan_mode=held at 1 by case analysis'

.PHONY: handoff-check handoff-check-timing handoff-check-bad

# Both modes are compared even when the first fails
handoff-check: handoff-check-timing
	@status=0; $(foreach mode,$(HANDOFF_MODES), \
	    echo "handoff check: $(mode) views of $(HANDOFF_DIR)"; \
	    python3 scripts/check_views.py --views $(HANDOFF_DIR) --timing $(HANDOFF_CHECK_DIR) --mode $(mode) \
	        $(HANDOFF_LISTED) $(HANDOFF_NO_ARC_$(mode)) > $(call handoff_report,$(mode)) || status=1; \
	    grep -v -E ' (agree|no arc) ' $(call handoff_report,$(mode)); \
	    echo "handoff check: every $(mode) port in $(call handoff_report,$(mode))";) \
	exit $$status

# One session a mode and corner, since a session with several corners mixes
# their clock-to-output. The shell expands HANDOFF_CHECK_SDC inside the loop,
# where mode holds the mode's name.
HANDOFF_CHECK_SDC   ?= constraints/$$mode.sdc

handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    name=$$corner; [ $$mode = func ] || name=$${mode}_$$corner; \
	    echo "handoff check: $$mode timing at $$corner of $(abspath $(BACKEND_DIR))"; \
	    rm -f $(HANDOFF_CHECK_DIR)/timing_$$name.txt; \
	    BACKEND_BUILD=$(abspath $(BACKEND_DIR)) FLOW_SDC=$(HANDOFF_CHECK_SDC) CHECK_CORNER=$$corner \
	    CHECK_SLEW=$(HANDOFF_CHECK_SLEW) CHECK_LOAD=$(HANDOFF_CHECK_LOAD) \
	    CHECK_TIMING=$(abspath $(HANDOFF_CHECK_DIR))/timing_$$name.txt \
	    $(PNR) scripts/check_views.tcl > $(HANDOFF_CHECK_DIR)/timing_$$name.log 2>&1 \
	    || { grep -h 'FAIL\|FLOW-ERROR' $(HANDOFF_CHECK_DIR)/timing_$$name.log; \
	         tail -5 $(HANDOFF_CHECK_DIR)/timing_$$name.log; exit 1; }; \
	done; done

# The comparison on inputs that it must refuse, from the timing of the last
# handoff-check. In func: the SS view in place of the FF one, a view with an
# attribute that the check does not know, an FF timing without one port and a
# listed port that agrees. In shift: the func view in place of the shift one,
# a view that times a scan input to the other chain clock, a port without an
# arc that is not listed and a port listed without an arc that has one. Each
# must fail for this target to pass.
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad
HANDOFF_FUNC    = python3 scripts/check_views.py $(HANDOFF_LISTED) $(HANDOFF_NO_ARC_func)
HANDOFF_SHIFT   = python3 scripts/check_views.py --mode shift $(HANDOFF_LISTED)

handoff-check-bad:
	@for name in $(HANDOFF_CORNERS) $(addprefix shift_,$(HANDOFF_CORNERS)); do \
	    test -f $(HANDOFF_CHECK_DIR)/timing_$$name.txt \
	    || { echo "handoff check: no timing_$$name.txt, run make handoff-check first"; exit 1; }; done
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)/swapped $(HANDOFF_BAD_DIR)/unknown \
	    $(HANDOFF_BAD_DIR)/missing $(HANDOFF_BAD_DIR)/func_as_shift $(HANDOFF_BAD_DIR)/chain_clock
	cp $(HANDOFF_DIR)/nowra_ime_SS.lib $(HANDOFF_BAD_DIR)/swapped/nowra_ime_FF.lib
	! $(HANDOFF_FUNC) --views $(HANDOFF_BAD_DIR)/swapped --timing $(HANDOFF_CHECK_DIR) \
	    --corner FF > $(HANDOFF_BAD_DIR)/swapped.rpt
	@tail -1 $(HANDOFF_BAD_DIR)/swapped.rpt
	sed '0,/max_transition :/s//max_slew :/' $(HANDOFF_DIR)/nowra_ime_FF.lib > $(HANDOFF_BAD_DIR)/unknown/nowra_ime_FF.lib
	! $(HANDOFF_FUNC) --views $(HANDOFF_BAD_DIR)/unknown --timing $(HANDOFF_CHECK_DIR) \
	    --corner FF > $(HANDOFF_BAD_DIR)/unknown.rpt
	@tail -1 $(HANDOFF_BAD_DIR)/unknown.rpt
	awk '/^path / { skip = ($$3 == "cur_valid") } !skip' $(HANDOFF_CHECK_DIR)/timing_FF.txt \
	    > $(HANDOFF_BAD_DIR)/missing/timing_FF.txt
	! $(HANDOFF_FUNC) --views $(HANDOFF_DIR) --timing $(HANDOFF_BAD_DIR)/missing \
	    --corner FF > $(HANDOFF_BAD_DIR)/missing.rpt
	@grep -h 'MISSING' $(HANDOFF_BAD_DIR)/missing.rpt; tail -1 $(HANDOFF_BAD_DIR)/missing.rpt
	! $(HANDOFF_FUNC) --views $(HANDOFF_DIR) --timing $(HANDOFF_CHECK_DIR) --corner FF \
	    --listed 'cur_valid=listed although it agrees' > $(HANDOFF_BAD_DIR)/listed.rpt
	@tail -1 $(HANDOFF_BAD_DIR)/listed.rpt
	cp $(HANDOFF_DIR)/nowra_ime_SS.lib $(HANDOFF_BAD_DIR)/func_as_shift/nowra_ime_shift_SS.lib
	! $(HANDOFF_SHIFT) $(HANDOFF_NO_ARC_shift) --views $(HANDOFF_BAD_DIR)/func_as_shift \
	    --timing $(HANDOFF_CHECK_DIR) --corner SS > $(HANDOFF_BAD_DIR)/func_as_shift.rpt
	@grep -h ' DIFFER ' $(HANDOFF_BAD_DIR)/func_as_shift.rpt && tail -1 $(HANDOFF_BAD_DIR)/func_as_shift.rpt
	sed '/pin("scan_in\[0\]")/,/pin(/ s/related_pin : "clk"/related_pin : "ring_clk"/' \
	    $(HANDOFF_DIR)/nowra_ime_shift_FF.lib > $(HANDOFF_BAD_DIR)/chain_clock/nowra_ime_shift_FF.lib
	! $(HANDOFF_SHIFT) $(HANDOFF_NO_ARC_shift) --views $(HANDOFF_BAD_DIR)/chain_clock \
	    --timing $(HANDOFF_CHECK_DIR) --corner FF > $(HANDOFF_BAD_DIR)/chain_clock.rpt
	@grep -h 'scan_in\[0\] .* DIFFER ' $(HANDOFF_BAD_DIR)/chain_clock.rpt && tail -1 $(HANDOFF_BAD_DIR)/chain_clock.rpt
	! $(HANDOFF_SHIFT) $(HANDOFF_NO_ARC) --views $(HANDOFF_DIR) --timing $(HANDOFF_CHECK_DIR) --corner FF \
	    > $(HANDOFF_BAD_DIR)/unlisted.rpt
	@grep -h 'scan_en .* NO ARC ' $(HANDOFF_BAD_DIR)/unlisted.rpt && tail -1 $(HANDOFF_BAD_DIR)/unlisted.rpt
	! $(HANDOFF_SHIFT) $(HANDOFF_NO_ARC_shift) --views $(HANDOFF_DIR) --timing $(HANDOFF_CHECK_DIR) --corner FF \
	    --no-arc 'scan_in[0]=listed although it has arcs' > $(HANDOFF_BAD_DIR)/has_arc.rpt
	@grep -h ' HAS ARC ' $(HANDOFF_BAD_DIR)/has_arc.rpt && tail -1 $(HANDOFF_BAD_DIR)/has_arc.rpt
