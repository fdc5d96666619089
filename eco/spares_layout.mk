# ============================================================================
# spares_layout.mk
# Release 1.2 layout: spares, revision pairs and patch on release 1.1
# ============================================================================

SPARES_DIR        ?= $(BUILD)/spares
SPARES_LAYOUT     := $(SPARES_DIR)/layout
SPARES_START      := $(ECO_LAYOUT)/8_final.odb
SPARES_START_DEF  := $(ECO_FINAL_DEF)
SPARES_PATCH      := $(SPARES_LAYOUT)/patch.tcl
SPARES_SITES      := $(SPARES_LAYOUT)/sites.tcl
SPARES_FINAL_DEF  := $(SPARES_LAYOUT)/final.def
SPARES_FINAL_GDS  := $(SPARES_LAYOUT)/final.gds
SPARES_FINAL_V    := $(SPARES_LAYOUT)/nowra_ime.final.v
SPARES_FROZEN     := signoff/nowra_ime_spares.frozen.toml

# Every reply data register of the ring node takes its cone anew, and the
# revision's tie cells are placed by name rather than copied with a cone
SPARES_CHANGED    := 'u_ring_node\.(head|tail)_data\[[0-7]\].*'
SPARES_TIES       := 'u_ring_node\.u_revision\..*'

# ----------------------------------------------------------------------------
# Patch and sites
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(SPARES_LAYOUT)/patch.sha256,$(SPARES_NETLIST) $(ECO_NETLIST_FINAL) $(SPARES_START_DEF) scripts/eco_cones.py,$(SPARES_CHANGED) $(SPARES_TIES) eco2 no-port-cuts))
$(SPARES_PATCH): $(SPARES_LAYOUT)/patch.sha256
	python3 scripts/eco_cones.py --old $(ECO_NETLIST_FINAL) --new $(SPARES_NETLIST) --def $(SPARES_START_DEF) \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --changed ,$(SPARES_CHANGED)) --ties $(SPARES_TIES) --prefix eco2 --no-port-cuts \
	    --ignore-output 'scan_(ring_)?out.*' --out $(SPARES_LAYOUT)/patch.json --tcl $@.new
	@mv $@.new $@

$(eval $(call content_stamp,$(SPARES_LAYOUT)/sites.sha256,$(SPARES_START_DEF) scripts/spare_sites.py $(BACKEND_LEFS)))
$(SPARES_SITES): $(SPARES_LAYOUT)/sites.sha256
	@mkdir -p $(SPARES_LAYOUT)/reports
	python3 scripts/spare_sites.py --def $(SPARES_START_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    --tcl $@.new --report $(SPARES_LAYOUT)/reports/sites.rpt
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call spares_stage,STAGE,INPUTS,START): a stage of the ECO scripts run on
# the release 1.2 folder, again only when its inputs change in content
define spares_stage
$(SPARES_LAYOUT)/$(1).sha256: $(2) flow/$(1).tcl $(ECO_COMMON) flow-inputs
	@mkdir -p $(SPARES_LAYOUT)/logs $(SPARES_LAYOUT)/reports
	@{ sha256sum $$(filter-out flow-inputs,$$^); echo '$(PNR) $(PNR_VERSION)'; } \
	    | sha256sum | cut -c1-64 > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(SPARES_LAYOUT)/$(1).done: $(SPARES_LAYOUT)/$(1).sha256
	@echo "spares: $(1)"
	@for attempt in 1 2 3 4 5 6; do \
	    ECO_BUILD=$(abspath $(SPARES_LAYOUT)) ECO_START=$(abspath $(3)) ECO_PATCH=$(abspath $(SPARES_PATCH)) \
	    SPARES_SITES=$(abspath $(SPARES_SITES)) ECO_KEEP_CLOCK_WIRES=1 \
	    /usr/bin/time -f 'spares: $(1) wall %e s, peak %M kB' -o $(SPARES_LAYOUT)/logs/$(1).time \
	        $(PNR) flow/$(1).tcl > $(SPARES_LAYOUT)/logs/$(1).log 2>&1; status=$$$$?; \
	    cat $(SPARES_LAYOUT)/logs/$(1).time; \
	    [ $$$$status -eq 3 ] && { grep -h '^eco' $(SPARES_LAYOUT)/logs/$(1).log | tail -2; continue; }; \
	    [ $$$$status -eq 0 ] || { grep -h 'FLOW-ERROR' $(SPARES_LAYOUT)/logs/$(1).log; \
	                           tail -20 $(SPARES_LAYOUT)/logs/$(1).log; exit 1; }; \
	    grep -h '^spares: \|^eco: [0-9]\|^eco route: \(repair\|.*cleared\|.*held\)' $(SPARES_LAYOUT)/logs/$(1).log; \
	    touch $$@; exit 0; \
	done; echo "spares: $(1) asked for more runs than allowed"; exit 1
endef

$(eval $(call spares_stage,spares_place,$(SPARES_SITES) $(SPARES_PATCH) $(SPARES_START),$(SPARES_START)))
$(eval $(call spares_stage,eco_place,$(SPARES_PATCH) $(SPARES_LAYOUT)/spares_0_place.odb,$(SPARES_LAYOUT)/spares_0_place.odb))
$(eval $(call spares_stage,eco_route,$(SPARES_LAYOUT)/eco_1_place.odb,$(SPARES_LAYOUT)/eco_1_place.odb))

# The detailed route runs on a scratch copy in which every routed net is held
# as fixed shapes, and only the new and cleared nets' wires come back, so that
# no other net is patched or moved.
$(eval $(call spares_stage,spares_hold,$(SPARES_LAYOUT)/eco_2_groute.odb,$(SPARES_LAYOUT)/eco_2_groute.odb))
$(eval $(call spares_stage,spares_scratch,$(SPARES_LAYOUT)/eco_2_groute.def flow/spares_settings.tcl,$(SPARES_LAYOUT)/eco_2_groute.def))

$(SPARES_LAYOUT)/spares_0_place.odb: $(SPARES_LAYOUT)/spares_place.done
$(SPARES_LAYOUT)/eco_1_place.odb: $(SPARES_LAYOUT)/eco_place.done
$(SPARES_LAYOUT)/eco_2_groute.odb: $(SPARES_LAYOUT)/eco_route.done
$(SPARES_LAYOUT)/eco_2_groute.def $(SPARES_LAYOUT)/reports/open_nets.txt: $(SPARES_LAYOUT)/spares_hold.done
$(SPARES_LAYOUT)/scratch_route.def: $(SPARES_LAYOUT)/spares_scratch.done

$(eval $(call content_stamp,$(SPARES_LAYOUT)/splice.sha256,$(SPARES_LAYOUT)/eco_2_groute.def $(SPARES_LAYOUT)/scratch_route.def $(SPARES_LAYOUT)/reports/open_nets.txt scripts/def_splice.py))
$(SPARES_LAYOUT)/7_route.def: $(SPARES_LAYOUT)/splice.sha256
	python3 scripts/def_splice.py --base $(SPARES_LAYOUT)/eco_2_groute.def --routed $(SPARES_LAYOUT)/scratch_route.def \
	    --nets $(SPARES_LAYOUT)/reports/open_nets.txt --out $@.new
	@mv $@.new $@

$(eval $(call spares_stage,spares_join,$(SPARES_LAYOUT)/7_route.def,$(SPARES_LAYOUT)/7_route.def))

# Finish and GDS as for the other layouts
SPARES_BACKEND = BACKEND_DIR=$(SPARES_LAYOUT) FINAL_DEF=$(SPARES_FINAL_DEF) FINAL_GDS=$(SPARES_FINAL_GDS) \
                 HANDOFF_DIR=$(SPARES_DIR)/handoff
SPARES_BUILT   = -o $(SPARES_LAYOUT)/8_final.odb -o $(SPARES_FINAL_DEF) -o $(SPARES_FINAL_GDS) \
                 -o $(SPARES_FINAL_V) -o $(SPARES_LAYOUT)/nowra_ime.spef \
                 -o $(SPARES_LAYOUT)/7_route.odb -o $(ECO_LAYOUT)/7_route.odb -o $(ECO_LAYOUT)/8_final.odb \
                 -o $(BACKEND_DIR)/7_route.odb -o $(BACKEND_DIR)/5_cts.odb -o $(FLOW_DIR)/6_place.odb

# Left out of the makes that run release 1.0's targets on this folder, as
# for release 1.1
SPARES_IN_BACKEND := $(filter $(abspath $(SPARES_LAYOUT) $(SPARES_FINAL_DEF) $(SPARES_FINAL_GDS)), \
                       $(abspath $(BACKEND_DIR) $(FINAL_DEF) $(FINAL_GDS)))

ifeq ($(SPARES_IN_BACKEND),)
$(SPARES_LAYOUT)/7_route.odb: $(SPARES_LAYOUT)/spares_join.done

$(eval $(call content_stamp,$(SPARES_LAYOUT)/finish.sha256,$(SPARES_LAYOUT)/7_route.odb flow/finish.tcl flow/eco_reroute.tcl $(BACKEND_COMMON)))
$(SPARES_LAYOUT)/8_final.odb $(SPARES_FINAL_DEF) $(SPARES_FINAL_V) $(SPARES_LAYOUT)/nowra_ime.spef &: \
        $(SPARES_LAYOUT)/finish.sha256
	@echo "spares: finish"
	@BACKEND_BUILD=$(abspath $(SPARES_LAYOUT)) BACKEND_FINAL_DEF=$(abspath $(SPARES_FINAL_DEF)) \
	    /usr/bin/time -f 'spares: finish wall %e s, peak %M kB' -o $(SPARES_LAYOUT)/logs/finish.time \
	    $(PNR) flow/finish.tcl > $(SPARES_LAYOUT)/logs/finish.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(SPARES_LAYOUT)/logs/finish.log; tail -20 $(SPARES_LAYOUT)/logs/finish.log; exit 1; }
	@cat $(SPARES_LAYOUT)/logs/finish.time
	@grep -h '^finish: \|^eco: ' $(SPARES_LAYOUT)/logs/finish.log

$(eval $(call content_stamp,$(SPARES_LAYOUT)/gds.sha256,$(SPARES_FINAL_DEF) flow/gds.py))
$(SPARES_FINAL_GDS): $(SPARES_LAYOUT)/gds.sha256
	python3 flow/gds.py --def $(SPARES_FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(SPARES_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(SPARES_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SPARES_LAYOUT)/logs/gds.log
endif

.PHONY: spares-layout spares-timing spares-frozen spares-frozen-check spares-signoff spares-clock-report \
        spares-hold-area spares-port-loads spares-own-checks spares-handoff spares-handoff-check
spares-layout: $(SPARES_FINAL_GDS)

spares-timing: spares-layout
	$(MAKE) --no-print-directory backend-timing $(SPARES_BACKEND) $(SPARES_BUILT)

# ----------------------------------------------------------------------------
# Own checks and hand-off views
# ----------------------------------------------------------------------------

spares-clock-report:
	$(MAKE) --no-print-directory clock-report $(SPARES_BACKEND) $(SPARES_BUILT)

# Hold buffers are those of releases 1.0 and 1.1 and of this ECO's repair;
# the spares count in the logic area here
spares-hold-area: $(SPARES_FINAL_DEF)
	python3 scripts/check_hold_area.py $(SPARES_FINAL_DEF) $(CHECK_LEFS) \
	    --log $(BACKEND_LOGS)/cts.log --log $(BACKEND_LOGS)/route.log --log $(ECO_LAYOUT)/logs/eco_route.log \
	    --log $(SPARES_LAYOUT)/logs/eco_route.log

spares-port-loads: $(SPARES_FINAL_DEF)
	python3 scripts/check_port_loads.py $(SPARES_FINAL_DEF)

spares-own-checks:
	$(MAKE) --no-print-directory -k spares-checks spares-hold-area spares-port-loads

spares-handoff: spares-layout spares-clock-report
	$(MAKE) --no-print-directory handoff-views $(SPARES_BACKEND) $(SPARES_BUILT)

spares-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(SPARES_BACKEND) HANDOFF_CHECK_DIR=$(SPARES_DIR)/handoff_check

# ----------------------------------------------------------------------------
# Frozen check and sign-off
# ----------------------------------------------------------------------------

SPARES_FROZEN_ARGS = $(SPARES_LAYOUT)/reports/spares_place.txt $(SPARES_LAYOUT)/reports/eco_place.txt $(SPARES_LAYOUT)/reports/eco_route.txt \
    --start $(SPARES_START_DEF) --name nowra_ime_spares.frozen.toml --target spares-frozen \
    --title 'Frozen check of release 1.2 against the release 1.1 layout' \
    --reason 'the reply data registers of the ring node take their cones anew, so the cells of release 1.1 that drove only their old cones were swept'

spares-frozen:
	python3 scripts/eco_frozen.py $(SPARES_FROZEN_ARGS) > $(SPARES_FROZEN)

spares-frozen-check:
	python3 scripts/eco_frozen.py $(SPARES_FROZEN_ARGS) > $(SPARES_DIR)/frozen.toml
	@diff -u $(SPARES_FROZEN) $(SPARES_DIR)/frozen.toml && echo "spares frozen: $(SPARES_FROZEN) matches the records" \
	    || { echo "spares frozen: FAIL: $(SPARES_FROZEN) differs from the records (make spares-frozen)"; exit 1; }

spares-signoff:
	signoff run $(SPARES_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_spares

# The whole routed layout: macros, the density of placed cells and the
# signal wires of every layer, with the spare cells and revision pairs marked
SPARES_PICTURE := $(SPARES_LAYOUT)/reports/layout_spares.png

.PHONY: spares-picture
spares-picture: $(SPARES_PICTURE)

$(eval $(call content_stamp,$(SPARES_LAYOUT)/reports/picture.sha256,$(SPARES_FINAL_DEF) scripts/layout_picture.py))
$(SPARES_PICTURE): $(SPARES_LAYOUT)/reports/picture.sha256
	python3 scripts/layout_picture.py --def $(SPARES_FINAL_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    --mark '^spare_g[0-9]+_flop$$' --mark 'u_revision\.u_tie_hi' --out $@

# Overflow of a whole global route of the release 1.2 placement, as the route
# stage of release 1.0 counts it; nothing is saved
.PHONY: spares-congestion
spares-congestion: $(SPARES_LAYOUT)/eco_2_groute.odb
	ECO_BUILD=$(abspath $(SPARES_LAYOUT)) CONGESTION_ODB=$(abspath $(SPARES_LAYOUT))/eco_2_groute.odb \
	    CONGESTION_REPORT=$(abspath $(SPARES_LAYOUT))/reports/spares_congestion.rpt \
	    $(PNR) flow/eco_congestion.tcl > $(SPARES_LAYOUT)/logs/spares_congestion.log 2>&1 \
	    || { tail -20 $(SPARES_LAYOUT)/logs/spares_congestion.log; exit 1; }
	@grep -h '^eco congestion' $(SPARES_LAYOUT)/logs/spares_congestion.log
