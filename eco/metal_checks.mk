# ============================================================================
# metal_checks.mk
# Own checks of the release 1.3 metal-only fix
# ============================================================================

METAL_LAYOUT        ?= $(BUILD)/metal/layout
METAL_FINAL_DEF     ?= $(METAL_LAYOUT)/final.def
METAL_FINAL_V       ?= $(METAL_LAYOUT)/nowra_ime.final.v
METAL_START_DEF     ?= $(BUILD)/spares/layout/final.def
METAL_REVISION      ?= 0x13
METAL_CHECK_DIR     ?= $(METAL_LAYOUT)/checks
METAL_RECORD        ?= $(METAL_LAYOUT)/reports/connect.json
METAL_BAD_DIR        = $(METAL_CHECK_DIR)/bad

# The release 1.2 layout is the start and is read here but never made, so it
# is no prerequisite. The slow Liberty views give the cell functions.
METAL_FIX_CHECK      = python3 scripts/check_metal_fix.py $(CHECK_LEFS) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
                       --start $(METAL_START_DEF) --revision $(METAL_REVISION)

# ----------------------------------------------------------------------------
# Checks of the release 1.3 layout
# ----------------------------------------------------------------------------

.PHONY: metal-checks metal-fix-check metal-clock-check metal-slvt-check metal-floorplan-check metal-scan-check \
        metal-hold-area metal-port-loads metal-own-checks metal-layer-changes metal-checks-bad

metal-checks: metal-fix-check metal-clock-check metal-slvt-check metal-floorplan-check metal-scan-check

# Fix gates, spares used, the reset net, changed nets against the record,
# placement, revision ties and the groups left whole, with their reach
metal-fix-check: $(METAL_FINAL_DEF) $(METAL_RECORD)
	$(METAL_FIX_CHECK) --record $(METAL_RECORD) $(METAL_FINAL_DEF)

# Insertion, skew and the port register window are held at SS and FF as for
# release 1.2. The arrival change at every sink is against release 1.2.
$(METAL_CHECK_DIR)/clock/sinks.txt: $(METAL_FINAL_DEF) $(SPARES_CLOCK_FILES)
	$(call spares_clock,$(METAL_FINAL_DEF),$(METAL_CHECK_DIR)/clock)

$(METAL_CHECK_DIR)/clock_start/sinks.txt: $(SPARES_CLOCK_FILES)
	$(call spares_clock,$(METAL_START_DEF),$(METAL_CHECK_DIR)/clock_start)

metal-clock-check: $(METAL_CHECK_DIR)/clock/sinks.txt $(METAL_CHECK_DIR)/clock_start/sinks.txt
	@cat $(METAL_CHECK_DIR)/clock/clock_report.rpt
	python3 scripts/clock_arrival_change.py --old $(METAL_CHECK_DIR)/clock_start/sinks.txt \
	    --new $(METAL_CHECK_DIR)/clock/sinks.txt --old-def $(METAL_START_DEF) --new-def $(METAL_FINAL_DEF)

metal-slvt-check: $(METAL_FINAL_DEF)
	python3 scripts/check_slvt.py $(METAL_FINAL_DEF) $(CHECK_LEFS)

metal-floorplan-check: $(METAL_FINAL_DEF)
	$(SPARES_FLOORPLAN) $(METAL_FINAL_DEF)

metal-scan-check: $(METAL_FINAL_V)
	$(SPARES_SCAN_SIM) $(METAL_FINAL_V) --work $(METAL_CHECK_DIR)/scan

# Hold buffers are those of releases 1.0 to 1.2. The release 1.3 stages
# repair nothing, but their logs are read in case one reports a repair.
metal-hold-area: $(METAL_FINAL_DEF)
	python3 scripts/check_hold_area.py $(METAL_FINAL_DEF) $(CHECK_LEFS) \
	    --log $(BACKEND_LOGS)/cts.log --log $(BACKEND_LOGS)/route.log --log $(ECO_LAYOUT)/logs/eco_route.log \
	    --log $(SPARES_LAYOUT)/logs/eco_route.log $(addprefix --log ,$(wildcard $(METAL_LAYOUT)/logs/*.log))

metal-port-loads: $(METAL_FINAL_DEF)
	python3 scripts/check_port_loads.py $(METAL_FINAL_DEF)

metal-own-checks:
	$(MAKE) --no-print-directory -k metal-checks metal-hold-area metal-port-loads

# Wires and vias added and removed on each layer, for the run record
metal-layer-changes: $(METAL_FINAL_DEF)
	@mkdir -p $(METAL_CHECK_DIR)
	python3 scripts/def_layer_changes.py --old $(METAL_START_DEF) --new $(METAL_FINAL_DEF) $(CHECK_LEFS) \
	    > $(METAL_CHECK_DIR)/layer_changes.txt.new || { cat $(METAL_CHECK_DIR)/layer_changes.txt.new; exit 1; }
	@mv $(METAL_CHECK_DIR)/layer_changes.txt.new $(METAL_CHECK_DIR)/layer_changes.txt
	@cat $(METAL_CHECK_DIR)/layer_changes.txt

# ----------------------------------------------------------------------------
# Faulty copies that the checks must refuse
# ----------------------------------------------------------------------------

# $(call metal_refused,COPY,LINE[,RECORD]): the fix check must fail on the
# copy with a FAIL line that matches LINE
define metal_refused
	! $(METAL_FIX_CHECK) --record $(or $(3),$(METAL_RECORD)) $(METAL_BAD_DIR)/$(1).def > $(METAL_BAD_DIR)/$(1).log 2>&1
	@grep -h '^FAIL $(2)' $(METAL_BAD_DIR)/$(1).log
endef

# The copies are made from the good layout at each run: a fix NAND2 whose
# reset input floats, the old D net kept on the D pin, a fix output left
# without its load, bit 0 of the revision back on its TIELO, a pin of a spare
# in another group moved, the bit 2 NAND2 on the ring_rst_n port net, the
# reset taken from the tree's other sense, a filler moved by one site and a
# clock sink missing. Each must fail for this target to pass.
metal-checks-bad: $(METAL_FINAL_DEF) $(METAL_RECORD) $(METAL_CHECK_DIR)/clock/sinks.txt \
                  $(METAL_CHECK_DIR)/clock_start/sinks.txt
	python3 scripts/metal_bad.py --def $(METAL_FINAL_DEF) --start $(METAL_START_DEF) --record $(METAL_RECORD) \
	    --sinks $(METAL_CHECK_DIR)/clock/sinks.txt --out $(METAL_BAD_DIR)
	$(call metal_refused,gate_floating,spares used:.*/[AB] open)
	$(call metal_refused,two_drivers,fix drivers:.* is on .* drive it)
	$(call metal_refused,output_unloaded,spares used:.*which has no load)
	$(call metal_refused,revision_low,revision ties:.*bit 0 read from lo)
	$(call metal_refused,other_spare,spares used:.*changed spares differ from the fix)
	$(call metal_refused,reset_port,fix gates:.*on ring_rst_n)
	$(call metal_refused,reset_inverted,reset net:.*is not the synchronized ring reset,\
	    $(METAL_BAD_DIR)/reset_inverted.json)
	$(call metal_refused,cell_moved,placement:.*1 moved)
	! python3 scripts/clock_arrival_change.py --old $(METAL_CHECK_DIR)/clock_start/sinks.txt \
	    --new $(METAL_BAD_DIR)/sink_missing.txt --old-def $(METAL_START_DEF) --new-def $(METAL_FINAL_DEF) \
	    > $(METAL_BAD_DIR)/sink_missing.log 2>&1
	@grep -h '^clock change: FAIL' $(METAL_BAD_DIR)/sink_missing.log
	@echo "metal checks: every faulty copy refused"
