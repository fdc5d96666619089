# ============================================================================
# backend.mk
# Clock tree, routing, final views and the project's own checks
# ============================================================================

BACKEND_DIR      ?= $(BUILD)/backend
BACKEND_REPORTS  := $(BACKEND_DIR)/reports
BACKEND_LOGS     := $(BACKEND_DIR)/logs
BACKEND_PLACED   ?= $(FLOW_DIR)/6_place.odb
BACKEND_COMMON    = flow/settings.tcl flow/cts_corners.tcl $(FLOW_VARIANT)

FINAL_DEF        ?= $(FLOW_DIR)/final.def
FINAL_GDS        ?= $(FLOW_DIR)/final.gds
FINAL_NETLIST    := $(BACKEND_DIR)/nowra_ime.final.v
FINAL_SPEF       := $(BACKEND_DIR)/nowra_ime.spef
CLOCK_REPORT     := $(BACKEND_REPORTS)/clock_report.rpt

ASAP7_DIR        := $(FLOW_HOME)/platforms/asap7
BACKEND_LEFS      = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(ASAP7_DIR)/lef/fakeram7_64x256.lef
BACKEND_CELL_GDS  = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export BACKEND_BUILD     = $(abspath $(BACKEND_DIR))
export BACKEND_PLACED
# The route stage starts from the tree, or from a derivative's stage after it
BACKEND_ROUTE_START ?= $(BACKEND_DIR)/5_cts.odb
export BACKEND_FINAL_DEF = $(abspath $(FINAL_DEF))

# $(call backend_step,SCRIPT[,ENVIRONMENT]): a layout script with its log and time
define backend_step
	@mkdir -p $(BACKEND_REPORTS) $(BACKEND_LOGS)
	@echo "backend: $(1)"
	@$(2) /usr/bin/time -f 'backend: $(1) wall %e s, peak %M kB' -o $(BACKEND_LOGS)/$(1).time \
	    $(PNR) flow/$(1).tcl > $(BACKEND_LOGS)/$(1).log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(BACKEND_LOGS)/$(1).log; tail -20 $(BACKEND_LOGS)/$(1).log; exit 1; }
	@cat $(BACKEND_LOGS)/$(1).time
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: cts route finish gds backend backend-timing congestion-picture

cts: $(BACKEND_DIR)/5_cts.odb
route: $(BACKEND_DIR)/7_route.odb
finish: $(BACKEND_DIR)/8_final.odb
gds: $(FINAL_GDS)
backend: gds backend-timing

$(eval $(call content_stamp,$(BACKEND_DIR)/cts.sha256,$(BACKEND_PLACED) flow/cts.tcl $(BACKEND_COMMON) $(FLOW_SDC_FILES)))
$(BACKEND_DIR)/5_cts.odb: $(BACKEND_DIR)/cts.sha256
	$(call backend_step,cts)
	@grep -h '^cts: \(slow\|fast\) ' $(BACKEND_LOGS)/cts.log | tail -6

# The global route before detailed routing still overflows by one track on
# some gcell edges at the macro pin edges, which stops the route stage unless
# allowed. The overflow stands open in signoff/pending.
ROUTE_ALLOW_OVERFLOW ?= 1

$(eval $(call content_stamp,$(BACKEND_DIR)/route.sha256,$(BACKEND_ROUTE_START) flow/route.tcl $(BACKEND_COMMON),$(ROUTE_ALLOW_OVERFLOW)))
$(BACKEND_DIR)/7_route.odb: $(BACKEND_DIR)/route.sha256
	$(call backend_step,route,ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW) BACKEND_ROUTE_START=$(abspath $(BACKEND_ROUTE_START)))
	@grep -h '^route: ' $(BACKEND_LOGS)/route.log

# Faults of the sign-off's deck that the finish stage mends, as a file of
# markers (none by default)
BACKEND_ECO_MARKERS ?=

$(eval $(call content_stamp,$(BACKEND_DIR)/finish.sha256,$(BACKEND_DIR)/7_route.odb flow/finish.tcl flow/eco_reroute.tcl $(BACKEND_COMMON) $(BACKEND_ECO_MARKERS)))
$(BACKEND_DIR)/8_final.odb $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(BACKEND_DIR)/finish.sha256
	$(call backend_step,finish,$(if $(BACKEND_ECO_MARKERS),ECO_MARKERS=$(abspath $(BACKEND_ECO_MARKERS))))
	@grep -h '^finish: ' $(BACKEND_LOGS)/finish.log

$(eval $(call content_stamp,$(BACKEND_DIR)/gds.sha256,$(FINAL_DEF) flow/gds.py))
$(FINAL_GDS): $(BACKEND_DIR)/gds.sha256
	python3 flow/gds.py --def $(FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(BACKEND_LOGS)/gds.log 2>&1 || { tail -20 $(BACKEND_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BACKEND_LOGS)/gds.log

# Routed layout with its grid
LAYOUT_PICTURE := $(BACKEND_REPORTS)/layout.png

.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)

$(eval $(call content_stamp,$(BACKEND_REPORTS)/layout_picture.sha256,$(FINAL_DEF) flow/picture.tcl))
$(LAYOUT_PICTURE): $(BACKEND_REPORTS)/layout_picture.sha256
	FLOW_PICTURE_DEF=$(FINAL_DEF) FLOW_PICTURE=$(abspath $@) FLOW_PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(BACKEND_LOGS)/layout_picture.log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/layout_picture.log; exit 1; }

# Heat map of routing congestion after repair on global routes
CONGESTION_PICTURE := $(BACKEND_REPORTS)/congestion.png

congestion-picture: $(CONGESTION_PICTURE)

$(eval $(call content_stamp,$(BACKEND_REPORTS)/congestion_picture.sha256,$(BACKEND_DIR)/7_route.odb flow/route_picture.tcl))
$(CONGESTION_PICTURE): $(BACKEND_REPORTS)/congestion_picture.sha256
	BACKEND_PICTURE_DEF=$(BACKEND_DIR)/6_groute.def BACKEND_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -threads 8 flow/route_picture.tcl > $(BACKEND_LOGS)/route_picture.log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/route_picture.log; exit 1; }

# Each mode's constraints; a layout of another speed grade names its own
MODE_SDC_func    ?= constraints/func.sdc
MODE_SDC_shift   ?= constraints/shift.sdc

# Both modes at both corners on the extracted final layout
backend-timing: $(BACKEND_DIR)/8_final.odb flow/finish_timing.tcl
	$(call backend_step,finish_timing,BACKEND_MODE=func FLOW_SDC=$(MODE_SDC_func))
	@grep -h '^timing: ' $(BACKEND_LOGS)/finish_timing.log
	@mv $(BACKEND_LOGS)/finish_timing.log $(BACKEND_LOGS)/finish_timing_func.log
	$(call backend_step,finish_timing,BACKEND_MODE=shift FLOW_SDC=$(MODE_SDC_shift))
	@grep -h '^timing: ' $(BACKEND_LOGS)/finish_timing.log
	@mv $(BACKEND_LOGS)/finish_timing.log $(BACKEND_LOGS)/finish_timing_shift.log

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------

SCAN_LIBERTY      = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz \
                      INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
                      SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz, \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SCAN_THREADS     ?= 6
CHECK_LEFS        = $(addprefix --lef ,$(BACKEND_LEFS))

.PHONY: own-checks clock-report hold-area slvt-share final-floorplan scan-sim own-checks-bad

own-checks: clock-report hold-area slvt-share final-floorplan scan-sim

clock-report: $(CLOCK_REPORT)

$(eval $(call content_stamp,$(BACKEND_REPORTS)/clock_report.sha256,$(FINAL_DEF) scripts/clock_report.tcl $(BACKEND_COMMON) $(FLOW_SDC_FILES)))
$(CLOCK_REPORT): $(BACKEND_REPORTS)/clock_report.sha256
	@mkdir -p $(BACKEND_REPORTS) $(BACKEND_LOGS)
	CLOCK_DEF=$(FINAL_DEF) CLOCK_WORK=$(BACKEND_DIR)/clock CLOCK_REPORT=$@.new \
	    $(PNR) -threads 8 scripts/clock_report.tcl > $(BACKEND_LOGS)/clock_report.log 2>&1 \
	    || { grep -h '^clock report: FAIL' $(BACKEND_LOGS)/clock_report.log; \
	         test -f $@.new && cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

hold-area: $(FINAL_DEF)
	python3 scripts/check_hold_area.py $(FINAL_DEF) $(CHECK_LEFS) \
	    --log $(BACKEND_LOGS)/cts.log --log $(BACKEND_LOGS)/route.log

slvt-share: $(FINAL_DEF)
	python3 scripts/check_slvt.py $(FINAL_DEF) $(CHECK_LEFS)

# Utilization counts at the start of placement; pins, macros, keep-outs, chains
# and layers are those of the final layout.
final-floorplan: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_VARIANT)) \
	    $(addprefix --lef ,$(FLOW_LEFS)) \
	    --start $(FLOW_DIR)/3_pdn.def $(FINAL_DEF)

scan-sim: $(FINAL_NETLIST)
	python3 scripts/scan_sim.py $(FINAL_NETLIST) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	    --model tb/models/fakeram7_64x256.v --work $(BACKEND_DIR)/scan --threads $(SCAN_THREADS)

# Each check on an input that it must refuse: the placed layout before the
# tree, every cell counted as a hold buffer, every RVT cell made SLVT, and a
# netlist with one chain link cut. Each must fail for this target to pass.
own-checks-bad: $(FINAL_DEF) $(FINAL_NETLIST)
	@mkdir -p $(BACKEND_DIR)/bad
	! CLOCK_DEF=$(FLOW_DIR)/6_place.def CLOCK_ESTIMATE=1 CLOCK_WORK=$(BACKEND_DIR)/bad/clock \
	    CLOCK_REPORT=$(BACKEND_DIR)/bad/clock_report.rpt $(PNR) -threads 8 scripts/clock_report.tcl \
	    > $(BACKEND_DIR)/bad/clock_report.log 2>&1
	@grep -h 'FAIL' $(BACKEND_DIR)/bad/clock_report.rpt $(BACKEND_DIR)/bad/clock_report.log | head -5
	! python3 scripts/check_hold_area.py $(FINAL_DEF) $(CHECK_LEFS) --prefix ''
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_DEF) > $(BACKEND_DIR)/bad/slvt.def
	! python3 scripts/check_slvt.py $(BACKEND_DIR)/bad/slvt.def $(CHECK_LEFS)
	! python3 scripts/scan_sim.py $(FINAL_NETLIST) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	    --model tb/models/fakeram7_64x256.v --work $(BACKEND_DIR)/bad/scan --threads $(SCAN_THREADS) --cut 3:100

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CLOCKS  := clk ring_clk
# Bump lattice of the supply pins, as given to scripts/power_sources.py
HANDOFF_BUMPS   ?=
HANDOFF_VIEWS    = nowra_ime.gds nowra_ime.lef nowra_ime_SS.lib nowra_ime_TT.lib nowra_ime_FF.lib \
                   nowra_ime_shift_SS.lib nowra_ime_shift_TT.lib nowra_ime_shift_FF.lib \
                   nowra_ime.v nowra_ime.spef nowra_ime_func.sdc nowra_ime_shift.sdc \
                   clock_report.rpt port_timing.txt
HANDOFF_INPUTS   = $(BACKEND_DIR)/8_final.odb $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) \
                   $(CLOCK_REPORT) $(FLOW_SDC_FILES) $(MODE_SDC_func) $(MODE_SDC_shift) flow/handoff.tcl \
                   scripts/handoff_lef.py scripts/handoff_table.py scripts/power_sources.py

# $(call handoff_session,CORNERS,MODE,LOG): one session of flow/handoff.tcl. A
# single corner writes the mode's timing view at that corner, SS and FF the
# mode's SDC.
define handoff_session
	@echo "handoff: $(2) at $(1)"
	@BACKEND_BUILD=$(abspath $(BACKEND_DIR)) HANDOFF_CORNER='$(1)' HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    FLOW_SDC=$(MODE_SDC_$(2)) $(PNR) flow/handoff.tcl > $(BACKEND_LOGS)/handoff_$(3).log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(BACKEND_LOGS)/handoff_$(3).log; tail -20 $(BACKEND_LOGS)/handoff_$(3).log; exit 1; }
endef

# make handoff writes the views of the ECO layout (eco/eco.mk); this target
# writes those of the layout in BACKEND_DIR.
.PHONY: handoff-views
handoff-views: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_DIR) $(BACKEND_LOGS)
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) nowra_ime.abstract.lef session_*.sdc)
	$(call handoff_session,SS,func,SS)
	$(call handoff_session,TT,func,TT)
	$(call handoff_session,FF,func,FF)
	$(call handoff_session,SS,shift,shift_SS)
	$(call handoff_session,TT,shift,shift_TT)
	$(call handoff_session,FF,shift,shift_FF)
	$(call handoff_session,SS FF,func,func)
	$(call handoff_session,SS FF,shift,shift)
	python3 scripts/handoff_lef.py --abstract $(HANDOFF_DIR)/nowra_ime.abstract.lef --def $(FINAL_DEF) \
	    $(addprefix --clock ,$(HANDOFF_CLOCKS)) $(HANDOFF_BUMPS) --out $(HANDOFF_DIR)/nowra_ime.lef
	@rm $(HANDOFF_DIR)/nowra_ime.abstract.lef
	cp $(FINAL_GDS) $(HANDOFF_DIR)/nowra_ime.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/nowra_ime.v
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/nowra_ime.spef
	cp $(CLOCK_REPORT) $(HANDOFF_DIR)/clock_report.rpt
	python3 scripts/handoff_table.py --sdc $(MODE_SDC_func) $(HANDOFF_DIR) > $(HANDOFF_DIR)/port_timing.txt
	@cat $(HANDOFF_DIR)/port_timing.txt
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)
