# ============================================================================
# spares.mk
# Spare groups and revision pairs of the compact derivative
# ============================================================================

COMPACT_LAYOUT        ?= $(COMPACT_DIR)/layout
COMPACT_START         ?= $(COMPACT_BACKEND)/8_final.odb
COMPACT_START_DEF     ?= $(COMPACT_FLOW)/routed.def
COMPACT_TIES          ?= $(COMPACT_FLOW)/reports/revision_ties.txt
COMPACT_REVISION      := 0x16
COMPACT_PATCH         := $(COMPACT_LAYOUT)/patch.tcl
COMPACT_SITES         := $(COMPACT_LAYOUT)/sites.tcl
COMPACT_FINAL_DEF     ?= $(COMPACT_LAYOUT)/final.def
COMPACT_FINAL_GDS     ?= $(COMPACT_LAYOUT)/final.gds
COMPACT_FINAL_V       ?= $(COMPACT_LAYOUT)/nowra_ime.final.v
COMPACT_OPEN_NETS     := $(COMPACT_LAYOUT)/reports/open_nets.txt
COMPACT_COMMON         = $(ECO_COMMON) $(COMPACT_VARIANT)

# Sites by release 1.2's rules (every logic cell within 30 um of a whole
# group, pins 45 nm clear of other nets' M1 to M3 wires), and a group inside
# every M6 band of each channel. Where a group stands clear of M1 and M2
# alone, clock nets' M3 wires keep clear of it too, since the held nets
# routed again off its pins are never clock nets. On the release 1.6
# netlist a spare buffer abutted an inverter whose input pin lay inside the
# blocked area of the buffer's pin, and the router could not reach it
# without a spacing fault, so spare pins keep 90 nm from other cells' pins.
COMPACT_SITE_ARGS     := --skip-blocked --channel-bands --channel-counts --clock-m3-clear \
                         --cell-pin-clearance 90
COMPACT_CLEARANCE     := 45

COMPACT_STAGE_ENV      = ECO_BUILD=$(abspath $(COMPACT_LAYOUT)) ECO_START=$(abspath $(COMPACT_START)) \
                         ECO_PATCH=$(abspath $(COMPACT_PATCH)) SPARES_SITES=$(abspath $(COMPACT_SITES)) \
                         ECO_KEEP_CLOCK_WIRES=1 FLOW_BUILD=$(abspath $(COMPACT_FLOW)) \
                         FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_VARIANT=$(COMPACT_VARIANT)

# ----------------------------------------------------------------------------
# Patch and sites
# ----------------------------------------------------------------------------

# The patch puts the 16 tie cells that the floorplan took out back on their
# recorded nets
$(eval $(call content_stamp,$(COMPACT_LAYOUT)/patch.sha256,$(COMPACT_TIES) $(COMPACT_START_DEF) compact/revision_patch.py,$(COMPACT_REVISION)))
$(COMPACT_PATCH): $(COMPACT_LAYOUT)/patch.sha256
	python3 compact/revision_patch.py --ties $(COMPACT_TIES) --def $(COMPACT_START_DEF) \
	    --revision $(COMPACT_REVISION) --tcl $@.new
	@mv $@.new $@

$(eval $(call content_stamp,$(COMPACT_LAYOUT)/sites.sha256,$(COMPACT_START_DEF) scripts/spare_sites.py $(BACKEND_LEFS),$(COMPACT_SITE_ARGS)))
$(COMPACT_SITES): $(COMPACT_LAYOUT)/sites.sha256
	@mkdir -p $(COMPACT_LAYOUT)/reports
	python3 scripts/spare_sites.py --def $(COMPACT_START_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(COMPACT_SITE_ARGS) --tcl $@.new --report $(COMPACT_LAYOUT)/reports/sites.rpt
	@mv $@.new $@
	@grep -h '^channel \|^spare sites: ' $(COMPACT_LAYOUT)/reports/sites.rpt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call compact_spares_stage,STAGE,INPUTS[,ENVIRONMENT[,FOLDER]]): a
# stage script of flow/, or of FOLDER, run on the derivative's folder, again
# only when its inputs change in content
define compact_spares_stage
$(eval $(call content_stamp,$(COMPACT_LAYOUT)/$(1).sha256,$(2) $(or $(4),flow)/$(1).tcl $(COMPACT_COMMON),$(3)))
$(COMPACT_LAYOUT)/$(1).done: $(COMPACT_LAYOUT)/$(1).sha256
	@mkdir -p $(COMPACT_LAYOUT)/logs $(COMPACT_LAYOUT)/reports
	@echo "compact spares: $(1)"
	@$(COMPACT_STAGE_ENV) $(3) \
	    /usr/bin/time -f 'compact spares: $(1) wall %e s, peak %M kB' -o $(COMPACT_LAYOUT)/logs/$(1).time \
	    $(PNR) $(or $(4),flow)/$(1).tcl > $(COMPACT_LAYOUT)/logs/$(1).log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(COMPACT_LAYOUT)/logs/$(1).log; tail -20 $(COMPACT_LAYOUT)/logs/$(1).log; exit 1; }
	@cat $(COMPACT_LAYOUT)/logs/$(1).time
	@grep -h '^spares: \|^spares scratch: \|^spares clear: ' $(COMPACT_LAYOUT)/logs/$(1).log || true
	@touch $$@
endef

# No patch is placed or repaired, so the nets to route are listed straight
# from the placed spares. They are routed in a scratch copy in which every
# other net is held as fixed shapes, and only their wires come back. A
# read-path net with a single load was never routed, so the nets over that
# load are cleared and routed with them. The unused tie pins are kept clear,
# and nets that the router marks are routed again up to three times.
$(eval $(call compact_spares_stage,spares_place,$(COMPACT_SITES) $(COMPACT_PATCH) $(COMPACT_START),\
    SPARES_CLEAR_LOADS=1))
$(eval $(call compact_spares_stage,spares_hold,$(COMPACT_LAYOUT)/spares_0_place.odb,\
    SPARES_HOLD_START=$(abspath $(COMPACT_LAYOUT)/spares_0_place.odb)))
$(eval $(call compact_spares_stage,spares_scratch,$(COMPACT_LAYOUT)/eco_2_groute.def flow/spares_settings.tcl,\
    SPARES_UNUSED_CLEARANCE=$(COMPACT_CLEARANCE) SPARES_SCRATCH_ROUNDS=3))

$(COMPACT_LAYOUT)/spares_0_place.odb: $(COMPACT_LAYOUT)/spares_place.done
$(COMPACT_LAYOUT)/eco_2_groute.def $(COMPACT_OPEN_NETS): $(COMPACT_LAYOUT)/spares_hold.done
$(COMPACT_LAYOUT)/scratch_route.def: $(COMPACT_LAYOUT)/spares_scratch.done

$(eval $(call content_stamp,$(COMPACT_LAYOUT)/splice.sha256,$(COMPACT_LAYOUT)/eco_2_groute.def $(COMPACT_LAYOUT)/scratch_route.def $(COMPACT_OPEN_NETS) scripts/def_splice.py))
$(COMPACT_LAYOUT)/7_spliced.def: $(COMPACT_LAYOUT)/splice.sha256
	python3 scripts/def_splice.py --base $(COMPACT_LAYOUT)/eco_2_groute.def --routed $(COMPACT_LAYOUT)/scratch_route.def \
	    --nets $(COMPACT_OPEN_NETS) --out $@.new
	@mv $@.new $@

# The router keeps no distance from pins it does not reach, so a net routed
# here may pass over a spare's pin, and where no site clear of M3 lay near
# enough, a held net's M3 wire crosses a group. Such nets, clock nets apart,
# are routed once more with every spare pin and unused tie pin blocked to
# the clearance, and every other net held, the tie nets too.
COMPACT_NEAR_PINS     := $(COMPACT_LAYOUT)/reports/near_pins.txt

$(eval $(call content_stamp,$(COMPACT_LAYOUT)/near_pins.sha256,$(COMPACT_LAYOUT)/7_spliced.def $(COMPACT_OPEN_NETS) $(COMPACT_SITES) compact/near_pins.py scripts/check_spares.py scripts/spare_sites.py,$(COMPACT_CLEARANCE) held-too))
$(COMPACT_NEAR_PINS): $(COMPACT_LAYOUT)/near_pins.sha256
	python3 compact/near_pins.py $(CHECK_LEFS) --routed $(COMPACT_OPEN_NETS) --sites $(COMPACT_LAYOUT)/reports/sites.rpt \
	    --clearance $(COMPACT_CLEARANCE) --held-too --out $@.new $(COMPACT_LAYOUT)/7_spliced.def
	@mv $@.new $@

$(eval $(call compact_spares_stage,spares_clear,$(COMPACT_LAYOUT)/7_spliced.def $(COMPACT_NEAR_PINS) flow/spares_settings.tcl,\
    SPARES_PIN_CLEARANCE=$(COMPACT_CLEARANCE) SPARES_SCRATCH_ROUNDS=3,compact))
$(COMPACT_LAYOUT)/clear_route.def: $(COMPACT_LAYOUT)/spares_clear.done

$(eval $(call content_stamp,$(COMPACT_LAYOUT)/splice_clear.sha256,$(COMPACT_LAYOUT)/7_spliced.def $(COMPACT_LAYOUT)/clear_route.def $(COMPACT_NEAR_PINS) scripts/def_splice.py))
$(COMPACT_LAYOUT)/7_route.def: $(COMPACT_LAYOUT)/splice_clear.sha256
	python3 scripts/def_splice.py --base $(COMPACT_LAYOUT)/7_spliced.def --routed $(COMPACT_LAYOUT)/clear_route.def \
	    --nets $(COMPACT_NEAR_PINS) --out $@.new
	@mv $@.new $@

$(eval $(call compact_spares_stage,spares_join,$(COMPACT_LAYOUT)/7_route.def))

# The own checks and views run release 1.0's targets on the final layout in a
# make that names its files in BACKEND_DIR, FINAL_DEF and FINAL_GDS
# (compact/checks.mk), where flow/backend.mk already has a rule for each file
# below. That make never rebuilds them (-o), so these rules are left out of
# it to avoid two recipes for one file.
COMPACT_IN_BACKEND    := $(filter $(abspath $(COMPACT_LAYOUT) $(COMPACT_FINAL_DEF) $(COMPACT_FINAL_GDS)), \
                           $(abspath $(BACKEND_DIR) $(FINAL_DEF) $(FINAL_GDS)))

ifeq ($(COMPACT_IN_BACKEND),)
$(COMPACT_LAYOUT)/7_route.odb: $(COMPACT_LAYOUT)/spares_join.done

# Finish and GDS as for the other layouts
$(eval $(call content_stamp,$(COMPACT_LAYOUT)/finish.sha256,$(COMPACT_LAYOUT)/7_route.odb flow/finish.tcl flow/eco_reroute.tcl flow/settings.tcl flow/cts_corners.tcl $(COMPACT_VARIANT)))
$(COMPACT_LAYOUT)/8_final.odb $(COMPACT_FINAL_DEF) $(COMPACT_FINAL_V) $(COMPACT_LAYOUT)/nowra_ime.spef &: \
        $(COMPACT_LAYOUT)/finish.sha256
	@echo "compact spares: finish"
	@BACKEND_BUILD=$(abspath $(COMPACT_LAYOUT)) BACKEND_FINAL_DEF=$(abspath $(COMPACT_FINAL_DEF)) \
	    FLOW_BUILD=$(abspath $(COMPACT_FLOW)) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_VARIANT=$(COMPACT_VARIANT) \
	    /usr/bin/time -f 'compact spares: finish wall %e s, peak %M kB' -o $(COMPACT_LAYOUT)/logs/finish.time \
	    $(PNR) flow/finish.tcl > $(COMPACT_LAYOUT)/logs/finish.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(COMPACT_LAYOUT)/logs/finish.log; tail -20 $(COMPACT_LAYOUT)/logs/finish.log; exit 1; }
	@cat $(COMPACT_LAYOUT)/logs/finish.time
	@grep -h '^finish: \|^eco: ' $(COMPACT_LAYOUT)/logs/finish.log

$(eval $(call content_stamp,$(COMPACT_LAYOUT)/gds.sha256,$(COMPACT_FINAL_DEF) flow/gds.py))
$(COMPACT_FINAL_GDS): $(COMPACT_LAYOUT)/gds.sha256
	python3 flow/gds.py --def $(COMPACT_FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(COMPACT_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(COMPACT_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(COMPACT_LAYOUT)/logs/gds.log
endif

# The routed derivative, its DEF and the list of the tie cells taken out come
# from the stages of release 1.0 run on the derivative's folders, in a make
# of their own, before the spare stage reads them
.PHONY: compact-spares-layout
compact-spares-layout: compact-routed
	@$(MAKE) --no-print-directory $(COMPACT_FINAL_GDS)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The routed derivative is the start and is read here but never made, so it
# is no prerequisite. A group stays within the window in which its cells are
# placed around the flop (4 um west, 5.5 um east, 3 rows up and down), so
# neither side of it exceeds 12 um.
COMPACT_SPARES_BAD    := $(COMPACT_LAYOUT)/checks/spares_bad
COMPACT_ROUTED_NETS   := $(COMPACT_LAYOUT)/reports/routed_nets.txt
COMPACT_SPARES_CHECK   = python3 scripts/check_spares.py $(CHECK_LEFS) --start $(COMPACT_START_DEF) \
                         --revision $(COMPACT_REVISION) --read-loads-from-start --group-span 12 --tie-wires M4 \
                         --pin-clearance $(COMPACT_CLEARANCE)
COMPACT_FROZEN_CHECK   = python3 compact/check_frozen.py $(CHECK_LEFS) --start $(COMPACT_START_DEF) \
                         --routed $(COMPACT_ROUTED_NETS)

# The nets that the stage routes: those of the spares and pairs, then those
# routed again clear of the spare pins
$(COMPACT_ROUTED_NETS): $(COMPACT_OPEN_NETS) $(COMPACT_NEAR_PINS)
	sort -u $^ > $@

.PHONY: compact-spares-check compact-spares-check-bad

# Groups, their reach, ties and tie wires, the pins kept clear and the
# revision pairs, then every cell and wire of the routed derivative kept
compact-spares-check: $(COMPACT_FINAL_DEF) $(COMPACT_ROUTED_NETS)
	$(COMPACT_SPARES_CHECK) $(COMPACT_FINAL_DEF)
	$(COMPACT_FROZEN_CHECK) $(COMPACT_FINAL_DEF)

# $(call compact_refused,CHECK,COPY,ITEM): the check must fail on the copy
# at that item
define compact_refused
	! $(1) $(COMPACT_SPARES_BAD)/$(2).def > $(COMPACT_SPARES_BAD)/$(2).log 2>&1
	@grep -h '^FAIL $(3):' $(COMPACT_SPARES_BAD)/$(2).log
endef

# The copies are made from the good layout at each run. Each must fail for
# this target to pass.
compact-spares-check-bad: $(COMPACT_FINAL_DEF) $(COMPACT_ROUTED_NETS)
	python3 compact/spares_faults.py --def $(COMPACT_FINAL_DEF) $(CHECK_LEFS) --open-nets $(COMPACT_OPEN_NETS) \
	    --out $(COMPACT_SPARES_BAD)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),cell_away,spare groups)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),group_removed,spare reach)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),input_open,spare ties)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),tie_wire_out,tie wires)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),tie_wire_high,tie wires)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),revision_bit0,revision ties)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),pair_apart,revision ties)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),wire_over_spare,pin clearance)
	$(call compact_refused,$(COMPACT_SPARES_CHECK),wire_over_unused,pin clearance)
	$(call compact_refused,$(COMPACT_FROZEN_CHECK),cell_moved,cells)
	$(call compact_refused,$(COMPACT_FROZEN_CHECK),cell_resized,cells)
	$(call compact_refused,$(COMPACT_FROZEN_CHECK),fill_lost,cells)
	$(call compact_refused,$(COMPACT_FROZEN_CHECK),clock_rerouted,wires)
	$(call compact_refused,$(COMPACT_FROZEN_CHECK),net_rerouted,wires)
	@echo "compact spares checks: every faulty copy refused"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The routed derivative with its spare flops and revision pairs marked
COMPACT_PICTURE       := $(COMPACT_LAYOUT)/reports/layout.png

.PHONY: compact-picture
compact-picture: $(COMPACT_PICTURE)

ifeq ($(COMPACT_IN_BACKEND),)
$(eval $(call content_stamp,$(COMPACT_LAYOUT)/reports/picture.sha256,$(COMPACT_FINAL_DEF) scripts/layout_picture.py))
$(COMPACT_PICTURE): $(COMPACT_LAYOUT)/reports/picture.sha256
	python3 scripts/layout_picture.py --def $(COMPACT_FINAL_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    --mark '^spare_g[0-9]+_flop$$' --mark 'u_revision\.u_tie_hi' --width 800 --out $@
endif
