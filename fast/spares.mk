# ============================================================================
# spares.mk
# Spare groups and revision pairs of the 1.2 GHz grade
# ============================================================================

FAST_LAYOUT           ?= $(FAST_DIR)/layout
FAST_START            ?= $(FAST_BACKEND)/8_final.odb
FAST_START_DEF        ?= $(FAST_FLOW)/routed.def
FAST_TIES             ?= $(FAST_FLOW)/reports/revision_ties.txt
FAST_REVISION         := 0x16
FAST_PATCH            := $(FAST_LAYOUT)/patch.tcl
FAST_SITES            := $(FAST_LAYOUT)/sites.tcl
FAST_FINAL_DEF        ?= $(FAST_LAYOUT)/final.def
FAST_FINAL_GDS        ?= $(FAST_LAYOUT)/final.gds
FAST_FINAL_V          ?= $(FAST_LAYOUT)/nowra_ime.final.v
FAST_OPEN_NETS        := $(FAST_LAYOUT)/reports/open_nets.txt
FAST_CHECK_DIR        ?= $(FAST_DIR)/checks
FAST_SDC_FILES         = $(FAST_SDC) $(filter-out $(FLOW_SDC),$(FLOW_SDC_FILES))
FAST_COMMON            = flow/settings.tcl flow/cts_corners.tcl flow/eco_settings.tcl $(FAST_SDC_FILES) $(FAST_VARIANT)

# Release 1.2's rules, with the site options of the compact derivative. A
# channel group on a site clear of M1 and M2 alone had the stage route a net
# that crosses the east inner column off its pins, and the router left that
# net marked at the column's pin edge, so channel groups look 30 um far for a
# site clear of M1 to M3 first.
FAST_SITE_ARGS        := --skip-blocked --channel-bands --channel-counts --clock-m3-clear --channel-radii 6,12,18,24,30
FAST_CLEARANCE        := 45

# The stages read the grade's constraints, not those that make exports
FAST_STAGE_ENV         = ECO_BUILD=$(abspath $(FAST_LAYOUT)) ECO_START=$(abspath $(FAST_START)) \
                         ECO_PATCH=$(abspath $(FAST_PATCH)) SPARES_SITES=$(abspath $(FAST_SITES)) \
                         ECO_KEEP_CLOCK_WIRES=1 FLOW_BUILD=$(abspath $(FAST_FLOW)) \
                         FLOW_NETLIST=$(FAST_NETLIST) FLOW_VARIANT=$(FAST_VARIANT) FLOW_SDC=$(FAST_SDC)

# ----------------------------------------------------------------------------
# Patch and sites
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(FAST_LAYOUT)/patch.sha256,$(FAST_TIES) $(FAST_START_DEF) compact/revision_patch.py,$(FAST_REVISION)))
$(FAST_PATCH): $(FAST_LAYOUT)/patch.sha256
	python3 compact/revision_patch.py --ties $(FAST_TIES) --def $(FAST_START_DEF) \
	    --revision $(FAST_REVISION) --tcl $@.new
	@mv $@.new $@

$(eval $(call content_stamp,$(FAST_LAYOUT)/sites.sha256,$(FAST_START_DEF) scripts/spare_sites.py $(BACKEND_LEFS),$(FAST_SITE_ARGS)))
$(FAST_SITES): $(FAST_LAYOUT)/sites.sha256
	@mkdir -p $(FAST_LAYOUT)/reports
	python3 scripts/spare_sites.py --def $(FAST_START_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(FAST_SITE_ARGS) --tcl $@.new --report $(FAST_LAYOUT)/reports/sites.rpt
	@mv $@.new $@
	@grep -h '^channel \|^spare sites: ' $(FAST_LAYOUT)/reports/sites.rpt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call fast_spares_stage,STAGE,INPUTS[,ENVIRONMENT[,FOLDER]])
define fast_spares_stage
$(eval $(call content_stamp,$(FAST_LAYOUT)/$(1).sha256,$(2) $(or $(4),flow)/$(1).tcl $(FAST_COMMON),$(3)))
$(FAST_LAYOUT)/$(1).done: $(FAST_LAYOUT)/$(1).sha256
	@mkdir -p $(FAST_LAYOUT)/logs $(FAST_LAYOUT)/reports
	@echo "fast spares: $(1)"
	@$(FAST_STAGE_ENV) $(3) \
	    /usr/bin/time -f 'fast spares: $(1) wall %e s, peak %M kB' -o $(FAST_LAYOUT)/logs/$(1).time \
	    $(PNR) $(or $(4),flow)/$(1).tcl > $(FAST_LAYOUT)/logs/$(1).log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(FAST_LAYOUT)/logs/$(1).log; tail -20 $(FAST_LAYOUT)/logs/$(1).log; exit 1; }
	@cat $(FAST_LAYOUT)/logs/$(1).time
	@grep -h '^spares: \|^spares scratch: \|^spares clear: ' $(FAST_LAYOUT)/logs/$(1).log || true
	@touch $$@
endef

# Placement, then the tie and read-path nets routed in a scratch copy with
# every other net held
$(eval $(call fast_spares_stage,spares_place,$(FAST_SITES) $(FAST_PATCH) $(FAST_START),\
    SPARES_CLEAR_LOADS=1))
$(eval $(call fast_spares_stage,spares_hold,$(FAST_LAYOUT)/spares_0_place.odb,\
    SPARES_HOLD_START=$(abspath $(FAST_LAYOUT)/spares_0_place.odb)))
$(eval $(call fast_spares_stage,spares_scratch,$(FAST_LAYOUT)/eco_2_groute.def flow/spares_settings.tcl,\
    SPARES_UNUSED_CLEARANCE=$(FAST_CLEARANCE) SPARES_SCRATCH_ROUNDS=3))

$(FAST_LAYOUT)/spares_0_place.odb: $(FAST_LAYOUT)/spares_place.done
$(FAST_LAYOUT)/eco_2_groute.def $(FAST_OPEN_NETS): $(FAST_LAYOUT)/spares_hold.done
$(FAST_LAYOUT)/scratch_route.def: $(FAST_LAYOUT)/spares_scratch.done

$(eval $(call content_stamp,$(FAST_LAYOUT)/splice.sha256,$(FAST_LAYOUT)/eco_2_groute.def $(FAST_LAYOUT)/scratch_route.def $(FAST_OPEN_NETS) scripts/def_splice.py))
$(FAST_LAYOUT)/7_spliced.def: $(FAST_LAYOUT)/splice.sha256
	python3 scripts/def_splice.py --base $(FAST_LAYOUT)/eco_2_groute.def --routed $(FAST_LAYOUT)/scratch_route.def \
	    --nets $(FAST_OPEN_NETS) --out $@.new
	@mv $@.new $@

# Nets that now pass over a spare pin, clock nets apart, are routed once more
# with every spare and unused tie pin blocked
FAST_NEAR_PINS        := $(FAST_LAYOUT)/reports/near_pins.txt

$(eval $(call content_stamp,$(FAST_LAYOUT)/near_pins.sha256,$(FAST_LAYOUT)/7_spliced.def $(FAST_OPEN_NETS) $(FAST_SITES) compact/near_pins.py scripts/check_spares.py scripts/spare_sites.py,$(FAST_CLEARANCE) held-too))
$(FAST_NEAR_PINS): $(FAST_LAYOUT)/near_pins.sha256
	python3 compact/near_pins.py $(CHECK_LEFS) --routed $(FAST_OPEN_NETS) --sites $(FAST_LAYOUT)/reports/sites.rpt \
	    --clearance $(FAST_CLEARANCE) --held-too --out $@.new $(FAST_LAYOUT)/7_spliced.def
	@mv $@.new $@

$(eval $(call fast_spares_stage,spares_clear,$(FAST_LAYOUT)/7_spliced.def $(FAST_NEAR_PINS) flow/spares_settings.tcl,\
    SPARES_PIN_CLEARANCE=$(FAST_CLEARANCE) SPARES_SCRATCH_ROUNDS=3,compact))
$(FAST_LAYOUT)/clear_route.def: $(FAST_LAYOUT)/spares_clear.done

$(eval $(call content_stamp,$(FAST_LAYOUT)/splice_clear.sha256,$(FAST_LAYOUT)/7_spliced.def $(FAST_LAYOUT)/clear_route.def $(FAST_NEAR_PINS) scripts/def_splice.py))
$(FAST_LAYOUT)/7_route.def: $(FAST_LAYOUT)/splice_clear.sha256
	python3 scripts/def_splice.py --base $(FAST_LAYOUT)/7_spliced.def --routed $(FAST_LAYOUT)/clear_route.def \
	    --nets $(FAST_NEAR_PINS) --out $@.new
	@mv $@.new $@

$(eval $(call fast_spares_stage,spares_join,$(FAST_LAYOUT)/7_route.def))

# The checks and views run release 1.0's targets in a make that names these
# files in BACKEND_DIR, FINAL_DEF and FINAL_GDS, where flow/backend.mk has a
# rule for each. That make never rebuilds them (-o), so these rules are left
# out of it.
FAST_IN_BACKEND       := $(filter $(abspath $(FAST_LAYOUT) $(FAST_FINAL_DEF) $(FAST_FINAL_GDS)), \
                           $(abspath $(BACKEND_DIR) $(FINAL_DEF) $(FINAL_GDS)))

ifeq ($(FAST_IN_BACKEND),)
$(FAST_LAYOUT)/7_route.odb: $(FAST_LAYOUT)/spares_join.done

# Finish and GDS
$(eval $(call content_stamp,$(FAST_LAYOUT)/finish.sha256,$(FAST_LAYOUT)/7_route.odb flow/finish.tcl flow/eco_reroute.tcl flow/settings.tcl flow/cts_corners.tcl $(FAST_VARIANT) $(FAST_SDC_FILES)))
$(FAST_LAYOUT)/8_final.odb $(FAST_FINAL_DEF) $(FAST_FINAL_V) $(FAST_LAYOUT)/nowra_ime.spef &: \
        $(FAST_LAYOUT)/finish.sha256
	@echo "fast spares: finish"
	@BACKEND_BUILD=$(abspath $(FAST_LAYOUT)) BACKEND_FINAL_DEF=$(abspath $(FAST_FINAL_DEF)) \
	    FLOW_BUILD=$(abspath $(FAST_FLOW)) FLOW_NETLIST=$(FAST_NETLIST) FLOW_VARIANT=$(FAST_VARIANT) \
	    FLOW_SDC=$(FAST_SDC) \
	    /usr/bin/time -f 'fast spares: finish wall %e s, peak %M kB' -o $(FAST_LAYOUT)/logs/finish.time \
	    $(PNR) flow/finish.tcl > $(FAST_LAYOUT)/logs/finish.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(FAST_LAYOUT)/logs/finish.log; tail -20 $(FAST_LAYOUT)/logs/finish.log; exit 1; }
	@cat $(FAST_LAYOUT)/logs/finish.time
	@grep -h '^finish: \|^eco: ' $(FAST_LAYOUT)/logs/finish.log

$(eval $(call content_stamp,$(FAST_LAYOUT)/gds.sha256,$(FAST_FINAL_DEF) flow/gds.py))
$(FAST_FINAL_GDS): $(FAST_LAYOUT)/gds.sha256
	python3 flow/gds.py --def $(FAST_FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(FAST_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(FAST_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FAST_LAYOUT)/logs/gds.log
endif

# The routed grade and its list of the tie cells taken out come from the
# owner's stages in a make of their own, before the spare stage reads them
.PHONY: fast-spares-layout
fast-spares-layout: fast-routed
	@$(MAKE) --no-print-directory $(FAST_FINAL_GDS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The routed grade is read here but never made, so it is no prerequisite. A
# group stays within the window placed around its flop, 12 um at most.
FAST_SPARES_BAD       := $(FAST_CHECK_DIR)/spares_bad
FAST_ROUTED_NETS      := $(FAST_LAYOUT)/reports/routed_nets.txt
FAST_SPARES_CHECK      = python3 scripts/check_spares.py $(CHECK_LEFS) --start $(FAST_START_DEF) \
                         --revision $(FAST_REVISION) --read-loads-from-start --group-span 12 --tie-wires M4 \
                         --pin-clearance $(FAST_CLEARANCE)
FAST_FROZEN_CHECK      = python3 compact/check_frozen.py $(CHECK_LEFS) --start $(FAST_START_DEF) \
                         --routed $(FAST_ROUTED_NETS)

$(FAST_ROUTED_NETS): $(FAST_OPEN_NETS) $(FAST_NEAR_PINS)
	sort -u $^ > $@

.PHONY: fast-spares-check fast-spares-check-bad

fast-spares-check: $(FAST_FINAL_DEF) $(FAST_ROUTED_NETS)
	$(FAST_SPARES_CHECK) $(FAST_FINAL_DEF)
	$(FAST_FROZEN_CHECK) $(FAST_FINAL_DEF)

# $(call fast_refused,CHECK,COPY,ITEM): the check must fail on the copy at
# that item
define fast_refused
	! $(1) $(FAST_SPARES_BAD)/$(2).def > $(FAST_SPARES_BAD)/$(2).log 2>&1
	@grep -h '^FAIL $(3):' $(FAST_SPARES_BAD)/$(2).log
endef

fast-spares-check-bad: $(FAST_FINAL_DEF) $(FAST_ROUTED_NETS)
	python3 compact/spares_faults.py --def $(FAST_FINAL_DEF) $(CHECK_LEFS) --open-nets $(FAST_OPEN_NETS) \
	    --out $(FAST_SPARES_BAD)
	$(call fast_refused,$(FAST_SPARES_CHECK),cell_away,spare groups)
	$(call fast_refused,$(FAST_SPARES_CHECK),group_removed,spare reach)
	$(call fast_refused,$(FAST_SPARES_CHECK),input_open,spare ties)
	$(call fast_refused,$(FAST_SPARES_CHECK),tie_wire_out,tie wires)
	$(call fast_refused,$(FAST_SPARES_CHECK),tie_wire_high,tie wires)
	$(call fast_refused,$(FAST_SPARES_CHECK),revision_bit0,revision ties)
	$(call fast_refused,$(FAST_SPARES_CHECK),pair_apart,revision ties)
	$(call fast_refused,$(FAST_SPARES_CHECK),wire_over_spare,pin clearance)
	$(call fast_refused,$(FAST_SPARES_CHECK),wire_over_unused,pin clearance)
	$(call fast_refused,$(FAST_FROZEN_CHECK),cell_moved,cells)
	$(call fast_refused,$(FAST_FROZEN_CHECK),cell_resized,cells)
	$(call fast_refused,$(FAST_FROZEN_CHECK),fill_lost,cells)
	$(call fast_refused,$(FAST_FROZEN_CHECK),clock_rerouted,wires)
	$(call fast_refused,$(FAST_FROZEN_CHECK),net_rerouted,wires)
	@echo "fast spares checks: every faulty copy refused"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Spare flops and revision pairs marked
FAST_PICTURE          := $(FAST_LAYOUT)/reports/layout.png

.PHONY: fast-picture
fast-picture: $(FAST_PICTURE)

ifeq ($(FAST_IN_BACKEND),)
$(eval $(call content_stamp,$(FAST_LAYOUT)/reports/picture.sha256,$(FAST_FINAL_DEF) scripts/layout_picture.py))
$(FAST_PICTURE): $(FAST_LAYOUT)/reports/picture.sha256
	python3 scripts/layout_picture.py --def $(FAST_FINAL_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    --mark '^spare_g[0-9]+_flop$$' --mark 'u_revision\.u_tie_hi' --width 800 --out $@
endif
