# ============================================================================
# eco.mk
# Release 1.1 field-mode bias as an ECO on release 1.0
# ============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_RTL_DIR    := $(ECO_DIR)/rtl
ECO_TB_DIR     := $(ECO_DIR)/tb
ECO_RTL_PATCH  := eco/field_bias_rtl.patch
ECO_TB_PATCH   := eco/field_bias_tb.patch
ECO_CONFIG     := signoff/nowra_ime_eco.toml
ECO_RTL        := $(addprefix $(ECO_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_BENCH      := $(ECO_TB_DIR)/nowra_ime_tb.sv
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/nowra_ime.synth.v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The copies are made again only when the released files or a patch change
# in content.
ECO_SOURCE_HASH = $(shell cat rtl/*.v tb/nowra_ime_tb.sv $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH)) \
                          | sha256sum | cut -c1-64)

.PHONY: eco-sources eco-sources-stamp
eco-sources: $(ECO_DIR)/sources.sha256

$(ECO_DIR)/sources.sha256: eco-sources-stamp
	@mkdir -p $(@D)
	@if ! echo '$(ECO_SOURCE_HASH)' | cmp -s - $@; then \
	    rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR) && mkdir -p $(ECO_DIR)/apply && \
	    rm -rf $(ECO_DIR)/apply/* && cp -r rtl $(ECO_DIR)/apply/rtl && \
	    mkdir -p $(ECO_DIR)/apply/tb && cp tb/nowra_ime_tb.sv $(ECO_DIR)/apply/tb/ && \
	    patch -d $(ECO_DIR)/apply -p1 --no-backup-if-mismatch -s < $(ECO_RTL_PATCH) && \
	    { test ! -f $(ECO_TB_PATCH) || patch -d $(ECO_DIR)/apply -p1 --no-backup-if-mismatch -s < $(ECO_TB_PATCH); } && \
	    mv $(ECO_DIR)/apply/rtl $(ECO_RTL_DIR) && mv $(ECO_DIR)/apply/tb $(ECO_TB_DIR) && \
	    echo '$(ECO_SOURCE_HASH)' > $@ && echo "eco: patched copies in $(ECO_DIR)"; \
	fi

$(ECO_RTL) $(ECO_BENCH): $(ECO_DIR)/sources.sha256

# ----------------------------------------------------------------------------
# Bench and synthesis of the patched design
# ----------------------------------------------------------------------------

ECO_BENCH_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))')

.PHONY: eco-bench eco-synth eco-equiv
eco-bench: eco-sources
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_FILES=$(ECO_BENCH) \
	    BENCH_RTL="$(ECO_RTL)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# The netlist is remade by the synthesis stage's own content hash, so its
# date moves only when it is synthesized again
eco-synth: $(ECO_NETLIST)

# The synthesis stage's own rule makes the netlist in the inner make, which
# runs with the ECO's folder as its synthesis folder
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH_DIR)))
$(ECO_NETLIST): eco-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL_DIR=$(ECO_RTL_DIR)
endif

eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL_DIR=$(ECO_RTL_DIR) EQUIV_RTL_DIR=$(ECO_RTL_DIR) \
	    EQUIV_RUN=$(realpath $(BUILD))/equiv/eco_synth

# ----------------------------------------------------------------------------
# Layout: the patch applied to the routed release 1.0 database
# ----------------------------------------------------------------------------

ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_START       := $(BACKEND_DIR)/8_final.odb
ECO_FINAL_DEF   := $(ECO_LAYOUT)/final.def
ECO_FINAL_GDS   := $(ECO_LAYOUT)/final.gds
ECO_COMMON       = flow/settings.tcl flow/cts_corners.tcl flow/eco_settings.tcl $(FLOW_SDC_FILES)
ECO_PATCH       := $(ECO_LAYOUT)/patch.tcl
ECO_LIBERTY      = $(foreach vt,LVT RVT SLVT, \
                     $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                                     AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120, \
                       $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                     $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                   $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# Registers that the RTL change reaches through logic that also holds
# constants in release 1.0, which random simulation alone can miss
ECO_CHANGED     := 'u_ring_node\.(head|tail)_data\[[1-7]\].*' 'u_mode_decide\.(head|spare)_data\[103\].*'

export ECO_BUILD = $(abspath $(ECO_LAYOUT))

# $(call eco_stage,STAGE,INPUTS): a layout stage run again when the content
# of its inputs changes. A stage that ends with status 3 has saved its
# database for another run of itself.
define eco_stage
$(ECO_LAYOUT)/$(1).sha256: $(2) flow/$(1).tcl $(ECO_COMMON) eco-sources-stamp
	@mkdir -p $(ECO_LAYOUT)/logs
	@{ sha256sum $$(filter-out eco-sources-stamp,$$^); echo '$(PNR) $(PNR_VERSION)'; } \
	    | sha256sum | cut -c1-64 > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_LAYOUT)/$(1).done: $(ECO_LAYOUT)/$(1).sha256
	@echo "eco: $(1)"
	@for attempt in 1 2 3 4 5 6; do \
	    ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
	    /usr/bin/time -f 'eco: $(1) wall %e s, peak %M kB' -o $(ECO_LAYOUT)/logs/$(1).time \
	        $(PNR) flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(1).log 2>&1; status=$$$$?; \
	    cat $(ECO_LAYOUT)/logs/$(1).time; \
	    [ $$$$status -eq 3 ] && { grep -h '^eco' $(ECO_LAYOUT)/logs/$(1).log | tail -2; continue; }; \
	    [ $$$$status -eq 0 ] || { grep -h 'FLOW-ERROR' $(ECO_LAYOUT)/logs/$(1).log; \
	                           tail -20 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }; \
	    touch $$@; exit 0; \
	done; echo "eco: $(1) asked for more runs than allowed"; exit 1
endef

$(eval $(call content_stamp,$(ECO_LAYOUT)/patch.sha256,$(ECO_NETLIST) $(FINAL_NETLIST) $(FINAL_DEF) scripts/eco_cones.py,$(ECO_CHANGED)))
$(ECO_PATCH): $(ECO_LAYOUT)/patch.sha256
	@mkdir -p $(ECO_LAYOUT)
	python3 scripts/eco_cones.py --old $(FINAL_NETLIST) --new $(ECO_NETLIST) --def $(FINAL_DEF) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --changed ,$(ECO_CHANGED)) \
	    --ignore-output 'scan_(ring_)?out.*' --out $(ECO_LAYOUT)/patch.json --tcl $@.new
	@mv $@.new $@

$(eval $(call eco_stage,eco_place,$(ECO_PATCH) $(ECO_START)))
$(eval $(call eco_stage,eco_route,$(ECO_LAYOUT)/eco_1_place.odb))
$(eval $(call eco_stage,eco_droute,$(ECO_LAYOUT)/eco_2_groute.odb))

$(ECO_LAYOUT)/eco_1_place.odb: $(ECO_LAYOUT)/eco_place.done
$(ECO_LAYOUT)/eco_2_groute.odb: $(ECO_LAYOUT)/eco_route.done

# The finish stage and GDS of release 1.0 run on the ECO's folder
ECO_BACKEND = BACKEND_DIR=$(ECO_LAYOUT) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
              HANDOFF_DIR=$(ECO_DIR)/handoff
ECO_HELD    = -o $(ECO_LAYOUT)/7_route.odb -o $(ECO_LAYOUT)/5_cts.odb -o $(FLOW_DIR)/6_place.odb

# Timing, checks and views run release 1.0's targets in a make that names
# this folder in BACKEND_DIR, FINAL_DEF and FINAL_GDS, where flow/backend.mk
# already has a rule for each file below. That make never builds these files,
# so their rules are left out of it to avoid two recipes for one file.
ECO_IN_BACKEND := $(filter $(abspath $(ECO_LAYOUT) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)), \
                    $(abspath $(BACKEND_DIR) $(FINAL_DEF) $(FINAL_GDS)))

ifeq ($(ECO_IN_BACKEND),)
$(ECO_LAYOUT)/7_route.odb: $(ECO_LAYOUT)/eco_droute.done
$(eval $(call content_stamp,$(ECO_LAYOUT)/finish.sha256,$(ECO_LAYOUT)/7_route.odb flow/finish.tcl flow/eco_reroute.tcl $(BACKEND_COMMON)))
$(ECO_LAYOUT)/8_final.odb $(ECO_FINAL_DEF) $(ECO_LAYOUT)/nowra_ime.final.v $(ECO_LAYOUT)/nowra_ime.spef &: \
        $(ECO_LAYOUT)/finish.sha256
	@echo "eco: finish"
	@BACKEND_BUILD=$(abspath $(ECO_LAYOUT)) BACKEND_FINAL_DEF=$(abspath $(ECO_FINAL_DEF)) \
	    /usr/bin/time -f 'eco: finish wall %e s, peak %M kB' -o $(ECO_LAYOUT)/logs/finish.time \
	    $(PNR) flow/finish.tcl > $(ECO_LAYOUT)/logs/finish.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(ECO_LAYOUT)/logs/finish.log; tail -20 $(ECO_LAYOUT)/logs/finish.log; exit 1; }
	@cat $(ECO_LAYOUT)/logs/finish.time
	@grep -h '^finish: \|^eco: ' $(ECO_LAYOUT)/logs/finish.log

$(eval $(call content_stamp,$(ECO_LAYOUT)/gds.sha256,$(ECO_FINAL_DEF) flow/gds.py))
$(ECO_FINAL_GDS): $(ECO_LAYOUT)/gds.sha256
	python3 flow/gds.py --def $(ECO_FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LAYOUT)/logs/gds.log
endif

.PHONY: eco-layout eco-timing eco-handoff eco-handoff-check eco-picture
eco-layout: $(ECO_FINAL_GDS)

eco-timing: eco-layout
	$(MAKE) --no-print-directory backend-timing $(ECO_BACKEND) $(ECO_HELD) $(ECO_BUILT)

# ----------------------------------------------------------------------------
# Checks, views and sign-off of the ECO layout
# ----------------------------------------------------------------------------

ECO_NETLIST_FINAL := $(ECO_LAYOUT)/nowra_ime.final.v
ECO_BUILT          = -o $(ECO_LAYOUT)/8_final.odb -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS) \
                     -o $(ECO_NETLIST_FINAL) -o $(ECO_LAYOUT)/nowra_ime.spef
ECO_FROZEN        := signoff/nowra_ime_eco.frozen.toml

# The project's own checks, as for release 1.0. Hold buffers are those of
# release 1.0 and of the ECO's repair.
.PHONY: eco-own-checks eco-clock-report eco-hold-area eco-port-loads eco-port-loads-bad eco-frozen \
        eco-frozen-check eco-signoff
eco-own-checks: eco-clock-report eco-hold-area eco-port-loads
	$(MAKE) --no-print-directory -k slvt-share final-floorplan scan-sim $(ECO_BACKEND) $(ECO_HELD) $(ECO_BUILT)

eco-clock-report:
	$(MAKE) --no-print-directory clock-report $(ECO_BACKEND) $(ECO_HELD) $(ECO_BUILT)

eco-hold-area:
	python3 scripts/check_hold_area.py $(ECO_FINAL_DEF) $(CHECK_LEFS) \
	    --log $(BACKEND_LOGS)/cts.log --log $(BACKEND_LOGS)/route.log --log $(ECO_LAYOUT)/logs/eco_route.log

# The views of this layout; make handoff writes those of release 1.2
eco-handoff: eco-layout eco-clock-report
	$(MAKE) --no-print-directory handoff-views $(ECO_BACKEND) $(ECO_HELD) $(ECO_BUILT)

# Every output port net drives its port alone; the release 1.0 layout, where
# 34 do not, must fail
eco-port-loads: $(ECO_FINAL_DEF)
	python3 scripts/check_port_loads.py $(ECO_FINAL_DEF)

eco-port-loads-bad: $(FINAL_DEF)
	! python3 scripts/check_port_loads.py $(FINAL_DEF)

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_BACKEND) HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check

# The frozen check's exceptions follow from the ECO's records
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_LAYOUT)/reports/eco_place.txt $(ECO_LAYOUT)/reports/eco_route.txt \
	    --start $(FINAL_DEF) > $(ECO_FROZEN)

eco-frozen-check:
	@mkdir -p $(ECO_DIR)
	python3 scripts/eco_frozen.py $(ECO_LAYOUT)/reports/eco_place.txt $(ECO_LAYOUT)/reports/eco_route.txt \
	    --start $(FINAL_DEF) > $(ECO_DIR)/frozen.toml
	@diff -u $(ECO_FROZEN) $(ECO_DIR)/frozen.toml && echo "eco frozen: $(ECO_FROZEN) matches the ECO's records" \
	    || { echo "eco frozen: FAIL: $(ECO_FROZEN) differs from the ECO's records (make eco-frozen)"; exit 1; }

eco-signoff:
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_eco

# A corner of the routed ECO layout around new cells of the mode decision, in
# the east of the centre region: cells and the signal wires on M1 to M3 under
# the grid, with the ECO's cells highlighted
ECO_PICTURE      := $(ECO_LAYOUT)/reports/layout_wires.png
ECO_PICTURE_AREA ?= 206 95 222 106

eco-picture: $(ECO_PICTURE)

$(eval $(call content_stamp,$(ECO_LAYOUT)/reports/picture.sha256,$(ECO_FINAL_DEF) flow/picture.tcl,$(ECO_PICTURE_AREA)))
$(ECO_PICTURE): $(ECO_LAYOUT)/reports/picture.sha256
	FLOW_PICTURE_DEF=$(ECO_FINAL_DEF) FLOW_PICTURE=$(abspath $@) FLOW_PICTURE_WIRES='^eco|field_bias' \
	    FLOW_PICTURE_AREA='$(ECO_PICTURE_AREA)' QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(ECO_LAYOUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/logs/picture.log; exit 1; }

# Overflow of a whole global route of the ECO's placement, as the route stage
# of release 1.0 counts it; nothing is saved
.PHONY: eco-congestion
eco-congestion: $(ECO_LAYOUT)/eco_2_groute.odb
	ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
	    $(PNR) flow/eco_congestion.tcl > $(ECO_LAYOUT)/logs/eco_congestion.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/logs/eco_congestion.log; exit 1; }
	@grep -h '^eco congestion' $(ECO_LAYOUT)/logs/eco_congestion.log
