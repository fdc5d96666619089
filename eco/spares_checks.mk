# ============================================================================
# spares_checks.mk
# Own checks of the release 1.2 spare-cell layout
# ============================================================================

SPARES_LAYOUT       ?= $(BUILD)/spares/layout
SPARES_FINAL_DEF    ?= $(SPARES_LAYOUT)/final.def
SPARES_FINAL_V      ?= $(SPARES_LAYOUT)/nowra_ime.final.v
SPARES_START_DEF    ?= $(BUILD)/eco/layout/final.def
SPARES_REVISION     ?= 0x12
SPARES_CHECK_DIR    ?= $(SPARES_LAYOUT)/checks
SPARES_BAD_DIR       = $(SPARES_CHECK_DIR)/bad

# The start layout and the floorplan of release 1.0 are released, so they are
# read here but never made, and are no prerequisites
SPARES_CELLS_CHECK   = python3 scripts/check_spares.py $(CHECK_LEFS) --start $(SPARES_START_DEF) \
                       --revision $(SPARES_REVISION)
SPARES_FLOORPLAN     = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
                       $(addprefix --lef ,$(FLOW_LEFS)) --start $(FLOW_DIR)/3_pdn.def
SPARES_SCAN_SIM      = python3 scripts/scan_sim.py $(addprefix --liberty ,$(SCAN_LIBERTY)) \
                       --model tb/models/fakeram7_64x256.v --threads $(THREADS)
SPARES_CLOCK_FILES   = scripts/clock_report.tcl $(BACKEND_COMMON) $(FLOW_SDC_FILES)

# $(call spares_clock,DEF,FOLDER): the clock report of a layout, with every
# sink's arrival in FOLDER/sinks.txt
define spares_clock
	@mkdir -p $(2)
	CLOCK_DEF=$(1) CLOCK_WORK=$(2) CLOCK_REPORT=$(2)/clock_report.rpt.new CLOCK_SINKS=$(2)/sinks.txt.new \
	    $(PNR) -threads $(THREADS) scripts/clock_report.tcl > $(2)/clock_report.log 2>&1 \
	    || { grep -h '^clock report: FAIL' $(2)/clock_report.log; \
	         test -f $(2)/clock_report.rpt.new && cat $(2)/clock_report.rpt.new; exit 1; }
	@mv $(2)/clock_report.rpt.new $(2)/clock_report.rpt
	@mv $(2)/sinks.txt.new $(2)/sinks.txt
endef

# ----------------------------------------------------------------------------
# Checks of the release 1.2 layout
# ----------------------------------------------------------------------------

.PHONY: spares-checks spares-cells-check spares-clock-check spares-slvt-check spares-floorplan-check \
        spares-scan-check spares-checks-bad

spares-checks: spares-cells-check spares-clock-check spares-slvt-check spares-floorplan-check spares-scan-check

# Spare groups, their reach and ties, the revision pairs and the size of the
# change against release 1.1
spares-cells-check: $(SPARES_FINAL_DEF)
	$(SPARES_CELLS_CHECK) $(SPARES_FINAL_DEF)

# The clock report holds the layout to the insertion, skew and port register
# limits. The arrival change at every sink is against release 1.1.
$(SPARES_CHECK_DIR)/clock/sinks.txt: $(SPARES_FINAL_DEF) $(SPARES_CLOCK_FILES)
	$(call spares_clock,$(SPARES_FINAL_DEF),$(SPARES_CHECK_DIR)/clock)

$(SPARES_CHECK_DIR)/clock_start/sinks.txt: $(SPARES_CLOCK_FILES)
	$(call spares_clock,$(SPARES_START_DEF),$(SPARES_CHECK_DIR)/clock_start)

spares-clock-check: $(SPARES_CHECK_DIR)/clock/sinks.txt $(SPARES_CHECK_DIR)/clock_start/sinks.txt
	@cat $(SPARES_CHECK_DIR)/clock/clock_report.rpt
	python3 scripts/clock_arrival_change.py --old $(SPARES_CHECK_DIR)/clock_start/sinks.txt \
	    --new $(SPARES_CHECK_DIR)/clock/sinks.txt --old-def $(SPARES_START_DEF) --new-def $(SPARES_FINAL_DEF)

spares-slvt-check: $(SPARES_FINAL_DEF)
	python3 scripts/check_slvt.py $(SPARES_FINAL_DEF) $(CHECK_LEFS)

spares-floorplan-check: $(SPARES_FINAL_DEF)
	$(SPARES_FLOORPLAN) $(SPARES_FINAL_DEF)

spares-scan-check: $(SPARES_FINAL_V)
	$(SPARES_SCAN_SIM) $(SPARES_FINAL_V) --work $(SPARES_CHECK_DIR)/scan

# ----------------------------------------------------------------------------
# Faulty copies that the checks must refuse
# ----------------------------------------------------------------------------

# $(call spares_refused,COPY,ITEM): the spare check must fail on the copy at
# that item
define spares_refused
	! $(SPARES_CELLS_CHECK) $(SPARES_BAD_DIR)/$(1).def > $(SPARES_BAD_DIR)/$(1).log 2>&1
	@grep -h '^FAIL $(2):' $(SPARES_BAD_DIR)/$(1).log
endef

# The copies are made from the good layout at each run: one spare input left
# open, one spare output on a net, a group short of its XOR, the groups whose
# loss leaves a cell out of reach, both cells of a revision bit on its read
# path, the read path on the wrong cell, over 1% of the cells renamed, and a
# spare flop named out of the spare pattern. Each must fail for this target
# to pass.
spares-checks-bad: $(SPARES_FINAL_DEF) $(SPARES_FINAL_V) $(SPARES_CHECK_DIR)/clock/sinks.txt \
                   $(SPARES_CHECK_DIR)/clock_start/sinks.txt
	python3 scripts/spares_bad.py --def $(SPARES_FINAL_DEF) $(CHECK_LEFS) --netlist $(SPARES_FINAL_V) \
	    --sinks $(SPARES_CHECK_DIR)/clock/sinks.txt --revision $(SPARES_REVISION) --out $(SPARES_BAD_DIR)
	$(call spares_refused,open_input,spare ties)
	$(call spares_refused,output_loaded,spare ties)
	$(call spares_refused,missing_cell,spare groups)
	$(call spares_refused,group_removed,spare reach)
	$(call spares_refused,pair_both,revision ties)
	$(call spares_refused,pair_wrong,revision ties)
	$(call spares_refused,change_over,change size)
	! python3 scripts/clock_arrival_change.py --old $(SPARES_CHECK_DIR)/clock_start/sinks.txt \
	    --new $(SPARES_BAD_DIR)/sink_missing.txt --old-def $(SPARES_START_DEF) --new-def $(SPARES_FINAL_DEF) \
	    > $(SPARES_BAD_DIR)/sink_missing.log 2>&1
	@grep -h '^clock change: FAIL' $(SPARES_BAD_DIR)/sink_missing.log
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SPARES_FINAL_DEF) > $(SPARES_BAD_DIR)/slvt.def
	! python3 scripts/check_slvt.py $(SPARES_BAD_DIR)/slvt.def $(CHECK_LEFS) > $(SPARES_BAD_DIR)/slvt.log 2>&1
	@grep -h '^SLVT share: FAIL' $(SPARES_BAD_DIR)/slvt.log
	! $(SPARES_FLOORPLAN) $(SPARES_BAD_DIR)/spare_renamed.def > $(SPARES_BAD_DIR)/spare_renamed.log 2>&1
	@grep -h '^FAIL scan chains:' $(SPARES_BAD_DIR)/spare_renamed.log
	! $(SPARES_SCAN_SIM) $(SPARES_BAD_DIR)/spare_renamed.v --work $(SPARES_BAD_DIR)/scan \
	    > $(SPARES_BAD_DIR)/spare_renamed_scan.log 2>&1
	@grep -h '^scan sim: FAIL' $(SPARES_BAD_DIR)/spare_renamed_scan.log
	@echo "spares checks: every faulty copy refused"
