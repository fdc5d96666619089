# ============================================================================
# flow.mk
# Layout stages from floorplan through placement
# ============================================================================

FLOW_DIR       := $(BUILD)/flow
FLOW_NETLIST   ?= $(SYNTH_NETLIST)
FLOW_SDC       ?= constraints/func.sdc
FLOW_SDC_FILES  = $(FLOW_SDC) constraints/common.sdc /opt/signoff/sdc.tcl
# A derivative names its settings file in FLOW_VARIANT, which settings.tcl
# reads last (empty for releases 1.0 to 1.3)
FLOW_VARIANT   ?=
FLOW_COMMON     = flow/settings.tcl $(FLOW_VARIANT)
FLOW_LEFS       = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

PLACED_DEF     := $(FLOW_DIR)/5_stitch.def
PLACED_NETLIST := $(FLOW_DIR)/5_stitch.v
PLACED_PICTURE := $(FLOW_DIR)/placed.png

export FLOW_BUILD   = $(FLOW_DIR)
export FLOW_NETLIST
export FLOW_SDC
export FLOW_VARIANT

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage keeps a hash of its inputs' content and runs again only when the
# hash changes, so a touched but unchanged file starts nothing.
# $(call flow_stage,STAGE,INPUTS)
define flow_stage
$(FLOW_DIR)/$(1).sha256: $(2) flow/$(1).tcl $(FLOW_COMMON) flow-inputs
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@{ sha256sum $$(filter-out flow-inputs,$$^); echo '$(PNR) $(PNR_VERSION)'; } \
	    | sha256sum | cut -c1-64 > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	@echo "flow: $(1)"
	@/usr/bin/time -f 'flow: $(1) wall %e s, peak %M kB' -o $(FLOW_DIR)/logs/$(1).time \
	    $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { rm -f $$@; grep -h 'FLOW-ERROR' $(FLOW_DIR)/logs/$(1).log; \
	         tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/logs/$(1).time
endef

# $(call content_stamp,STAMP,INPUTS[,TEXT]): STAMP holds a hash of the inputs'
# content and of TEXT, and is written again only when that hash changes. A
# result made from committed files depends on its stamp, not on the files.
define content_stamp
$(1): $(2) flow-inputs
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out flow-inputs,$$^); echo '$(PNR) $(PNR_VERSION) $(subst ',,$(3))'; } \
	    | sha256sum | cut -c1-64 > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call flow_stage,1_floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,2_scan,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_pdn,$(FLOW_DIR)/2_scan.odb))
$(eval $(call flow_stage,4_gplace,$(FLOW_DIR)/3_pdn.odb $(FLOW_SDC_FILES)))
$(eval $(call flow_stage,5_stitch,$(FLOW_DIR)/4_gplace.odb))
$(eval $(call flow_stage,6_place,$(FLOW_DIR)/5_stitch.odb $(FLOW_SDC_FILES)))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/5_stitch.odb

.PHONY: flow-inputs floorplan place flow-ci check-floorplan flow-picture
flow-inputs:

floorplan: $(FLOW_DIR)/1_floorplan.odb

place: $(FLOW_DIR)/6_place.odb $(PLACED_PICTURE)
	@$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FLOW_DIR)/6_place.def

# Continuous integration: through global placement and stitching, then the
# floorplan and scan targets.
flow-ci: $(FLOW_DIR)/5_stitch.odb check-floorplan

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_VARIANT)) \
	    $(addprefix --lef ,$(FLOW_LEFS)) --start $(FLOW_DIR)/3_pdn.def $(PLACED_DEF)

flow-picture: $(PLACED_PICTURE)

$(eval $(call content_stamp,$(FLOW_DIR)/placed_picture.sha256,$(FLOW_DIR)/6_place.odb flow/picture.tcl))
$(PLACED_PICTURE): $(FLOW_DIR)/placed_picture.sha256
	FLOW_PICTURE_DEF=$(FLOW_DIR)/6_place.def FLOW_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
