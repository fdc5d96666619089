# ============================================================================
# metal_layout.mk
# Release 1.3 layout: spare connections on release 1.2
# ============================================================================

METAL_DIR         ?= $(BUILD)/metal
METAL_CONFIG      ?= signoff/nowra_ime_metal.toml
METAL_CONFIG      ?= signoff/nowra_ime_metal.toml
METAL_LAYOUT      := $(METAL_DIR)/layout
METAL_START       := $(SPARES_LAYOUT)/8_final.odb
METAL_START_DEF   := $(SPARES_FINAL_DEF)
METAL_FINAL_DEF   := $(METAL_LAYOUT)/final.def
METAL_FINAL_GDS   := $(METAL_LAYOUT)/final.gds
METAL_FINAL_V     := $(METAL_LAYOUT)/nowra_ime.final.v

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(call metal_stage,STAGE,INPUTS): a stage run on the release 1.3 folder,
# again only when its inputs change in content
define metal_stage
$(METAL_LAYOUT)/$(1).sha256: $(2) flow/$(1).tcl $(ECO_COMMON) flow-inputs
	@mkdir -p $(METAL_LAYOUT)/logs $(METAL_LAYOUT)/reports
	@{ sha256sum $$(filter-out flow-inputs,$$^); echo '$(PNR) $(PNR_VERSION)'; } \
	    | sha256sum | cut -c1-64 > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(METAL_LAYOUT)/$(1).done: $(METAL_LAYOUT)/$(1).sha256
	@echo "metal: $(1)"
	@ECO_BUILD=$(abspath $(METAL_LAYOUT)) METAL_START=$(abspath $(METAL_START)) \
	    /usr/bin/time -f 'metal: $(1) wall %e s, peak %M kB' -o $(METAL_LAYOUT)/logs/$(1).time \
	    $(PNR) flow/$(1).tcl > $(METAL_LAYOUT)/logs/$(1).log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(METAL_LAYOUT)/logs/$(1).log; tail -20 $(METAL_LAYOUT)/logs/$(1).log; exit 1; }
	@cat $(METAL_LAYOUT)/logs/$(1).time
	@grep -h '^metal' $(METAL_LAYOUT)/logs/$(1).log || true
	@touch $$@
endef

# The connection stage moves pins between nets and creates nets, nothing
# else, and clears the wires of every net whose pins changed
$(eval $(call metal_stage,metal_connect,$(METAL_START)))
$(METAL_LAYOUT)/metal_1_connect.def $(METAL_LAYOUT)/reports/open_nets.txt $(METAL_LAYOUT)/reports/connect.json: \
    $(METAL_LAYOUT)/metal_connect.done

# Those nets are routed on M1 to M4 in a scratch copy in which every other
# net is held as fixed shapes, and only their wires come back
$(eval $(call metal_stage,metal_scratch,$(METAL_LAYOUT)/metal_1_connect.def $(METAL_LAYOUT)/reports/open_nets.txt flow/spares_settings.tcl))
$(METAL_LAYOUT)/scratch_route.def: $(METAL_LAYOUT)/metal_scratch.done

$(eval $(call content_stamp,$(METAL_LAYOUT)/splice.sha256,$(METAL_LAYOUT)/metal_1_connect.def $(METAL_LAYOUT)/scratch_route.def $(METAL_LAYOUT)/reports/open_nets.txt scripts/def_splice.py))
$(METAL_LAYOUT)/7_route.def: $(METAL_LAYOUT)/splice.sha256
	python3 scripts/def_splice.py --base $(METAL_LAYOUT)/metal_1_connect.def --routed $(METAL_LAYOUT)/scratch_route.def \
	    --nets $(METAL_LAYOUT)/reports/open_nets.txt --out $@.new
	@mv $@.new $@

$(eval $(call metal_stage,spares_join,$(METAL_LAYOUT)/7_route.def))

# Finish and GDS
METAL_BACKEND = BACKEND_DIR=$(METAL_LAYOUT) FINAL_DEF=$(METAL_FINAL_DEF) FINAL_GDS=$(METAL_FINAL_GDS) \
                HANDOFF_DIR=$(METAL_DIR)/handoff
METAL_BUILT   = -o $(METAL_LAYOUT)/8_final.odb -o $(METAL_FINAL_DEF) -o $(METAL_FINAL_GDS) \
                -o $(METAL_FINAL_V) -o $(METAL_LAYOUT)/nowra_ime.spef -o $(METAL_LAYOUT)/7_route.odb \
                -o $(SPARES_LAYOUT)/8_final.odb -o $(SPARES_LAYOUT)/7_route.odb \
                -o $(ECO_LAYOUT)/7_route.odb -o $(ECO_LAYOUT)/8_final.odb \
                -o $(BACKEND_DIR)/7_route.odb -o $(BACKEND_DIR)/5_cts.odb -o $(FLOW_DIR)/6_place.odb

# Left out of the makes that run release 1.0's targets on this folder, as
# for release 1.1
METAL_IN_BACKEND := $(filter $(abspath $(METAL_LAYOUT) $(METAL_FINAL_DEF) $(METAL_FINAL_GDS)), \
                      $(abspath $(BACKEND_DIR) $(FINAL_DEF) $(FINAL_GDS)))

ifeq ($(METAL_IN_BACKEND),)
$(METAL_LAYOUT)/7_route.odb: $(METAL_LAYOUT)/spares_join.done

# The finish stage places no filler, moves no cell and routes nothing
$(eval $(call content_stamp,$(METAL_LAYOUT)/finish.sha256,$(METAL_LAYOUT)/7_route.odb flow/metal_finish.tcl $(BACKEND_COMMON)))
$(METAL_LAYOUT)/8_final.odb $(METAL_FINAL_DEF) $(METAL_FINAL_V) $(METAL_LAYOUT)/nowra_ime.spef &: \
        $(METAL_LAYOUT)/finish.sha256
	@echo "metal: finish"
	@BACKEND_BUILD=$(abspath $(METAL_LAYOUT)) BACKEND_FINAL_DEF=$(abspath $(METAL_FINAL_DEF)) \
	    /usr/bin/time -f 'metal: finish wall %e s, peak %M kB' -o $(METAL_LAYOUT)/logs/finish.time \
	    $(PNR) flow/metal_finish.tcl > $(METAL_LAYOUT)/logs/finish.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(METAL_LAYOUT)/logs/finish.log; tail -20 $(METAL_LAYOUT)/logs/finish.log; exit 1; }
	@cat $(METAL_LAYOUT)/logs/finish.time
	@grep -h '^finish: ' $(METAL_LAYOUT)/logs/finish.log

$(eval $(call content_stamp,$(METAL_LAYOUT)/gds.sha256,$(METAL_FINAL_DEF) flow/gds.py))
$(METAL_FINAL_GDS): $(METAL_LAYOUT)/gds.sha256
	python3 flow/gds.py --def $(METAL_FINAL_DEF) --top nowra_ime --out $@ \
	    --lyt $(ASAP7_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) \
	    $(addprefix --gds ,$(BACKEND_CELL_GDS)) --empty fakeram7_64x256 \
	    > $(METAL_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_LAYOUT)/logs/gds.log
endif

.PHONY: metal-layout metal-timing metal-signoff metal-clock-report metal-handoff metal-handoff-check handoff
metal-layout: $(METAL_FINAL_GDS)

metal-timing: metal-layout
	$(MAKE) --no-print-directory backend-timing $(METAL_BACKEND) $(METAL_BUILT)

metal-signoff: metal-synth
	signoff run $(METAL_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/nowra_ime_metal

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

metal-clock-report:
	$(MAKE) --no-print-directory clock-report $(METAL_BACKEND) $(METAL_BUILT)

# The hand-off views are those of release 1.3
handoff: metal-handoff

metal-handoff: metal-layout metal-clock-report
	$(MAKE) --no-print-directory handoff-views $(METAL_BACKEND) $(METAL_BUILT)

metal-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(METAL_BACKEND) HANDOFF_CHECK_DIR=$(METAL_DIR)/handoff_check

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The whole routed layout, with the cells of the spare group that the fix
# uses marked
METAL_PICTURE := $(METAL_LAYOUT)/reports/layout_metal.png

.PHONY: metal-picture
metal-picture: $(METAL_PICTURE)

$(eval $(call content_stamp,$(METAL_LAYOUT)/reports/picture.sha256,$(METAL_FINAL_DEF) $(METAL_LAYOUT)/reports/connect.json scripts/layout_picture.py))
$(METAL_PICTURE): $(METAL_LAYOUT)/reports/picture.sha256
	group=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["group"])' $(METAL_LAYOUT)/reports/connect.json) && \
	python3 scripts/layout_picture.py --def $(METAL_FINAL_DEF) $(addprefix --lef ,$(BACKEND_LEFS)) \
	    --mark "^spare_$${group}_" --outline 14 --width 900 --out $@
