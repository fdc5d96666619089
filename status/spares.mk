# ============================================================================
# spares.mk
# Spare groups and revision pairs of the release 1.6 layout
# ============================================================================

STATUS_LAYOUT           ?= $(STATUS_DIR)/layout
STATUS_START            ?= $(STATUS_BACKEND)/8_final.odb
STATUS_START_DEF        ?= $(STATUS_FLOW)/routed.def
STATUS_TIES             ?= $(STATUS_FLOW)/reports/revision_ties.txt
STATUS_REVISION         := 0x16
STATUS_PATCH            := $(STATUS_LAYOUT)/patch.tcl
STATUS_SITES            := $(STATUS_LAYOUT)/sites.tcl
STATUS_FINAL_DEF        ?= $(STATUS_LAYOUT)/final.def
STATUS_FINAL_GDS        ?= $(STATUS_LAYOUT)/final.gds
STATUS_FINAL_V          ?= $(STATUS_LAYOUT)/nowra_ime.final.v
STATUS_OPEN_NETS        := $(STATUS_LAYOUT)/reports/open_nets.txt
STATUS_CHECK_DIR        ?= $(STATUS_DIR)/checks
STATUS_SDC_FILES         = $(STATUS_SDC) $(filter-out $(FLOW_SDC),$(FLOW_SDC_FILES))
STATUS_COMMON            = flow/settings.tcl flow/cts_corners.tcl flow/eco_settings.tcl $(STATUS_SDC_FILES) $(STATUS_VARIANT)

# Release 1.2's rules, with the site options of the compact derivative. A
# channel group on a site clear of M1 and M2 alone had the stage route a net
# that crosses the east inner column off its pins, and the router left that
# net marked at the column's pin edge, so channel groups look 30 um far for a
# site clear of M1 to M3 first.
STATUS_SITE_ARGS        := --skip-blocked --channel-bands --channel-counts --clock-m3-clear --channel-radii 6,12,18,24,30
STATUS_CLEARANCE        := 45

# The stages read the layout's constraints, not those that make exports
STATUS_STAGE_ENV         = ECO_BUILD=$(abspath $(STATUS_LAYOUT)) ECO_START=$(abspath $(STATUS_START)) \
                         ECO_PATCH=$(abspath $(STATUS_PATCH)) SPARES_SITES=$(abspath $(STATUS_SITES)) \
                         ECO_KEEP_CLOCK_WIRES=1 FLOW_BUILD=$(abspath $(STATUS_FLOW)) \
                         FLOW_NETLIST=$(STATUS_NETLIST) FLOW_VARIANT=$(STATUS_VARIANT) FLOW_SDC=$(STATUS_SDC)

# ----------------------------------------------------------------------------
# Patch and sites
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(STATUS_LAYOUT)/patch.sha256,$(STATUS_TIES) $(STATUS_START_DEF) compact/revision_patch.py,$(STATUS_REVISION)))
$(STATUS_PATCH): $(STATUS_LAYOUT)/patch.sha256
	python3 compact/revision_patch.py --ties $(STATUS_TIES) --def $(STATUS_START_DEF) \
	    --revision $(STATUS_REVISION) --tcl $@.new
	@mv $@.new $@

$(eval $(call content_stamp,$(STATUS_LAYOUT)/sites.sha256,$(STATUS_START_DEF) scripts/spare_sites.py $(BACKEND_LEFS),$(STATUS_SITE_ARGS)))
$(STATUS_SITES): $(STATUS_LAYOUT)/sites.sha256
	@mkdir -p $(STATUS_LAYOUT)/reports
	python3 scripts/spare_sites.py --def $(STATUS_START_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(STATUS_SITE_ARGS) --tcl $@.new --report $(STATUS_LAYOUT)/reports/sites.rpt
	@mv $@.new $@
	@grep -h '^channel \|^spare sites: ' $(STATUS_LAYOUT)/reports/sites.rpt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call status_spares_stage,STAGE,INPUTS[,ENVIRONMENT[,FOLDER]])
define status_spares_stage
$(eval $(call content_stamp,$(STATUS_LAYOUT)/$(1).sha256,$(2) $(or $(4),flow)/$(1).tcl $(STATUS_COMMON),$(3)))
$(STATUS_LAYOUT)/$(1).done: $(STATUS_LAYOUT)/$(1).sha256
	@mkdir -p $(STATUS_LAYOUT)/logs $(STATUS_LAYOUT)/reports
	@echo "status spares: $(1)"
	@$(STATUS_STAGE_ENV) $(3) \
	    /usr/bin/time -f 'status spares: $(1) wall %e s, peak %M kB' -o $(STATUS_LAYOUT)/logs/$(1).time \
	    $(PNR) $(or $(4),flow)/$(1).tcl > $(STATUS_LAYOUT)/logs/$(1).log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(STATUS_LAYOUT)/logs/$(1).log; tail -20 $(STATUS_LAYOUT)/logs/$(1).log; exit 1; }
	@cat $(STATUS_LAYOUT)/logs/$(1).time
	@grep -h '^spares: \|^spares scratch: \|^spares clear: ' $(STATUS_LAYOUT)/logs/$(1).log || true
	@touch $$@
endef

# Placement, then the tie and read-path nets routed in a scratch copy with
# every other net held
$(eval $(call status_spares_stage,spares_place,$(STATUS_SITES) $(STATUS_PATCH) $(STATUS_START),\
    SPARES_CLEAR_LOADS=1))
$(eval $(call status_spares_stage,spares_hold,$(STATUS_LAYOUT)/spares_0_place.odb,\
    SPARES_HOLD_START=$(abspath $(STATUS_LAYOUT)/spares_0_place.odb)))
$(eval $(call status_spares_stage,spares_scratch,$(STATUS_LAYOUT)/eco_2_groute.def flow/spares_settings.tcl,\
    SPARES_UNUSED_CLEARANCE=$(STATUS_CLEARANCE) SPARES_SCRATCH_ROUNDS=3))

$(STATUS_LAYOUT)/spares_0_place.odb: $(STATUS_LAYOUT)/spares_place.done
$(STATUS_LAYOUT)/eco_2_groute.def $(STATUS_OPEN_NETS): $(STATUS_LAYOUT)/spares_hold.done
$(STATUS_LAYOUT)/scratch_route.def: $(STATUS_LAYOUT)/spares_scratch.done

$(eval $(call content_stamp,$(STATUS_LAYOUT)/splice.sha256,$(STATUS_LAYOUT)/eco_2_groute.def $(STATUS_LAYOUT)/scratch_route.def $(STATUS_OPEN_NETS) scripts/def_splice.py))
$(STATUS_LAYOUT)/7_spliced.def: $(STATUS_LAYOUT)/splice.sha256
	python3 scripts/def_splice.py --base $(STATUS_LAYOUT)/eco_2_groute.def --routed $(STATUS_LAYOUT)/scratch_route.def \
	    --nets $(STATUS_OPEN_NETS) --out $@.new
	@mv $@.new $@

# Nets that now pass over a spare pin, clock nets apart, are routed once more
# with every spare and unused tie pin blocked
STATUS_NEAR_PINS        := $(STATUS_LAYOUT)/reports/near_pins.txt

$(eval $(call content_stamp,$(STATUS_LAYOUT)/near_pins.sha256,$(STATUS_LAYOUT)/7_spliced.def $(STATUS_OPEN_NETS) $(STATUS_SITES) compact/near_pins.py scripts/check_spares.py scripts/spare_sites.py,$(STATUS_CLEARANCE) held-too))
$(STATUS_NEAR_PINS): $(STATUS_LAYOUT)/near_pins.sha256
	python3 compact/near_pins.py $(CHECK_LEFS) --routed $(STATUS_OPEN_NETS) --sites $(STATUS_LAYOUT)/reports/sites.rpt \
	    --clearance $(STATUS_CLEARANCE) --held-too --out $@.new $(STATUS_LAYOUT)/7_spliced.def
	@mv $@.new $@

$(eval $(call status_spares_stage,spares_clear,$(STATUS_LAYOUT)/7_spliced.def $(STATUS_NEAR_PINS) flow/spares_settings.tcl,\
    SPARES_PIN_CLEARANCE=$(STATUS_CLEARANCE) SPARES_SCRATCH_ROUNDS=3,compact))
$(STATUS_LAYOUT)/clear_route.def: $(STATUS_LAYOUT)/spares_clear.done

$(eval $(call content_stamp,$(STATUS_LAYOUT)/splice_clear.sha256,$(STATUS_LAYOUT)/7_spliced.def $(STATUS_LAYOUT)/clear_route.def $(STATUS_NEAR_PINS) scripts/def_splice.py))
$(STATUS_LAYOUT)/7_route.def: $(STATUS_LAYOUT)/splice_clear.sha256
	python3 scripts/def_splice.py --base $(STATUS_LAYOUT)/7_spliced.def --routed $(STATUS_LAYOUT)/clear_route.def \
	    --nets $(STATUS_NEAR_PINS) --out $@.new
	@mv $@.new $@

$(eval $(call status_spares_stage,spares_join,$(STATUS_LAYOUT)/7_route.def))

# The checks and views run release 1.0's targets in a make that names these
# files in BACKEND_DIR, FINAL_DEF and FINAL_GDS, where flow/backend.mk has a
# rule for each. That make never rebuilds them (-o), so these rules are left
# out of it.
STATUS_IN_BACKEND       := $(filter $(abspath $(STATUS_LAYOUT) $(STATUS_FINAL_DEF) $(STATUS_FINAL_GDS)), \
                           $(abspath $(BACKEND_DIR) $(FINAL_DEF) $(FINAL_GDS)))

ifeq ($(STATUS_IN_BACKEND),)
$(STATUS_LAYOUT)/7_route.odb: $(STATUS_LAYOUT)/spares_join.done

# Finish and GDS
$(eval $(call content_stamp,$(STATUS_LAYOUT)/finish.sha256,$(STATUS_LAYOUT)/7_route.odb flow/finish.tcl flow/eco_reroute.tcl flow/settings.tcl flow/cts_corners.tcl $(STATUS_VARIANT) $(STATUS_SDC_FILES)))
$(STATUS_LAYOUT)/8_final.odb $(STATUS_FINAL_DEF) $(STATUS_FINAL_V) $(STATUS_LAYOUT)/nowra_ime.spef &: \
        $(STATUS_LAYOUT)/finish.sha256
	@echo "status spares: finish"
	@BACKEND_BUILD=$(abspath $(STATUS_LAYOUT)) BACKEND_FINAL_DEF=$(abspath $(STATUS_FINAL_DEF)) \
	    FLOW_BUILD=$(abspath $(STATUS_FLOW)) FLOW_NETLIST=$(STATUS_NETLIST) FLOW_VARIANT=$(STATUS_VARIANT) \
	    FLOW_SDC=$(STATUS_SDC) \
	    /usr/bin/time -f 'status spares: finish wall %e s, peak %M kB' -o $(STATUS_LAYOUT)/logs/finish.time \
	    $(PNR) flow/finish.tcl > $(STATUS_LAYOUT)/logs/finish.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(STATUS_LAYOUT)/logs/finish.log; tail -20 $(STATUS_LAYOUT)/logs/finish.log; exit 1; }
	@cat $(STATUS_LAYOUT)/logs/finish.time
	@grep -h '^finish: \|^eco: ' $(STATUS_LAYOUT)/logs/finish.log

$(eval $(call content_stamp,$(STATUS_LAYOUT)/gds.sha256,$(STATUS_FINAL_DEF) flow/gds.py))
$(STATUS_FINAL_GDS): $(STATUS_LAYOUT)/gds.sha256
	python3 flow/gds.py --def $(STATUS_FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(STATUS_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(STATUS_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(STATUS_LAYOUT)/logs/gds.log
endif

# The routed layout and its list of the tie cells taken out come from the
# owner's stages in a make of their own, before the spare stage reads them
.PHONY: status-spares-layout
status-spares-layout: status-routed
	@$(MAKE) --no-print-directory $(STATUS_FINAL_GDS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The routed layout is read here but never made, so it is no prerequisite. A
# group stays within the window placed around its flop, 12 um at most.
STATUS_SPARES_BAD       := $(STATUS_CHECK_DIR)/spares_bad
STATUS_ROUTED_NETS      := $(STATUS_LAYOUT)/reports/routed_nets.txt
STATUS_SPARES_CHECK      = python3 scripts/check_spares.py $(CHECK_LEFS) --start $(STATUS_START_DEF) \
                         --revision $(STATUS_REVISION) --read-loads-from-start --group-span 12 --tie-wires M4 \
                         --pin-clearance $(STATUS_CLEARANCE)
STATUS_FROZEN_CHECK      = python3 compact/check_frozen.py $(CHECK_LEFS) --start $(STATUS_START_DEF) \
                         --routed $(STATUS_ROUTED_NETS)

$(STATUS_ROUTED_NETS): $(STATUS_OPEN_NETS) $(STATUS_NEAR_PINS)
	sort -u $^ > $@

.PHONY: status-spares-check status-spares-check-bad

status-spares-check: $(STATUS_FINAL_DEF) $(STATUS_ROUTED_NETS)
	$(STATUS_SPARES_CHECK) $(STATUS_FINAL_DEF)
	$(STATUS_FROZEN_CHECK) $(STATUS_FINAL_DEF)

# $(call status_refused,CHECK,COPY,ITEM): the check must fail on the copy at
# that item
define status_refused
	! $(1) $(STATUS_SPARES_BAD)/$(2).def > $(STATUS_SPARES_BAD)/$(2).log 2>&1
	@grep -h '^FAIL $(3):' $(STATUS_SPARES_BAD)/$(2).log
endef

status-spares-check-bad: $(STATUS_FINAL_DEF) $(STATUS_ROUTED_NETS)
	python3 compact/spares_faults.py --def $(STATUS_FINAL_DEF) $(CHECK_LEFS) --open-nets $(STATUS_OPEN_NETS) \
	    --out $(STATUS_SPARES_BAD)
	$(call status_refused,$(STATUS_SPARES_CHECK),cell_away,spare groups)
	$(call status_refused,$(STATUS_SPARES_CHECK),group_removed,spare reach)
	$(call status_refused,$(STATUS_SPARES_CHECK),input_open,spare ties)
	$(call status_refused,$(STATUS_SPARES_CHECK),tie_wire_out,tie wires)
	$(call status_refused,$(STATUS_SPARES_CHECK),tie_wire_high,tie wires)
	$(call status_refused,$(STATUS_SPARES_CHECK),revision_bit0,revision ties)
	$(call status_refused,$(STATUS_SPARES_CHECK),pair_apart,revision ties)
	$(call status_refused,$(STATUS_SPARES_CHECK),wire_over_spare,pin clearance)
	$(call status_refused,$(STATUS_SPARES_CHECK),wire_over_unused,pin clearance)
	$(call status_refused,$(STATUS_FROZEN_CHECK),cell_moved,cells)
	$(call status_refused,$(STATUS_FROZEN_CHECK),cell_resized,cells)
	$(call status_refused,$(STATUS_FROZEN_CHECK),fill_lost,cells)
	$(call status_refused,$(STATUS_FROZEN_CHECK),clock_rerouted,wires)
	$(call status_refused,$(STATUS_FROZEN_CHECK),net_rerouted,wires)
	@echo "status spares checks: every faulty copy refused"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Spare flops and revision pairs marked
STATUS_PICTURE          := $(STATUS_LAYOUT)/reports/layout.png

.PHONY: status-picture
status-picture: $(STATUS_PICTURE)

ifeq ($(STATUS_IN_BACKEND),)
$(eval $(call content_stamp,$(STATUS_LAYOUT)/reports/picture.sha256,$(STATUS_FINAL_DEF) scripts/layout_picture.py))
$(STATUS_PICTURE): $(STATUS_LAYOUT)/reports/picture.sha256
	python3 scripts/layout_picture.py --def $(STATUS_FINAL_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    --mark '^spare_g[0-9]+_flop$$' --mark 'u_revision\.u_tie_hi' --width 800 --out $@
endif
