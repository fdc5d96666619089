# ============================================================================
# checks.mk
# Own checks, views and CI of the 1.2 GHz grade
# ============================================================================

FAST_LAYOUT         ?= $(FAST_DIR)/layout
FAST_FINAL_DEF      ?= $(FAST_LAYOUT)/final.def
FAST_FINAL_GDS      ?= $(FAST_LAYOUT)/final.gds
FAST_FINAL_V        ?= $(FAST_LAYOUT)/nowra_ime.final.v
FAST_CHECK_DIR      ?= $(FAST_DIR)/checks
FAST_BAD_DIR         = $(FAST_CHECK_DIR)/bad
FAST_HANDOFF        := $(FAST_DIR)/handoff
FAST_ROUTE_LOG      ?= $(FAST_BACKEND)/logs/route.log

# Release 1.0's targets run on the final layout through these variables, with
# the grade's functional constraints, and -o keeps make from rebuilding it or
# any stage before it
FAST_FINAL           = BACKEND_DIR=$(FAST_LAYOUT) FINAL_DEF=$(FAST_FINAL_DEF) FINAL_GDS=$(FAST_FINAL_GDS) \
                       FLOW_DIR=$(FAST_FLOW) FLOW_VARIANT=$(FAST_VARIANT) FLOW_SDC=$(FAST_SDC) \
                       MODE_SDC_func=$(FAST_SDC) HANDOFF_DIR=$(FAST_HANDOFF)
FAST_BUILT           = -o $(FAST_LAYOUT)/8_final.odb -o $(FAST_FINAL_DEF) -o $(FAST_FINAL_GDS) \
                       -o $(FAST_FINAL_V) -o $(FAST_LAYOUT)/nowra_ime.spef
FAST_FINAL_MAKE      = $(MAKE) --no-print-directory $(FAST_FINAL) $(FAST_BUILT)

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# Release 1.3's bump lattice, which is also the script's default
FAST_POWER          ?= signoff/nowra_ime_fast_power.toml
FAST_BUMPS          := --first-x 8.2 --vdd-y 25 --vss-y 50

.PHONY: fast-power fast-power-check

fast-power:
	python3 scripts/power_sources.py $(FAST_BUMPS) $(FAST_FINAL_DEF) $(FAST_POWER)

fast-power-check:
	@mkdir -p $(FAST_CHECK_DIR)
	python3 scripts/power_sources.py $(FAST_BUMPS) $(FAST_FINAL_DEF) $(FAST_CHECK_DIR)/power.toml
	@cmp -s $(FAST_POWER) $(FAST_CHECK_DIR)/power.toml \
	    && echo "fast power: $(FAST_POWER) matches $(FAST_FINAL_DEF)" \
	    || { diff $(FAST_POWER) $(FAST_CHECK_DIR)/power.toml | head -8; \
	         echo "fast power: FAIL: $(FAST_POWER) differs from the final layout (make fast-power)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: fast-own-checks fast-final-floorplan fast-clock-report fast-hold-area fast-slvt-check \
        fast-scan-check fast-port-loads fast-route-overflow

# fast-xcheck, the four-state run of the grade's bench, stands with the
# simulator's other targets in tools/tools.mk
fast-own-checks:
	$(MAKE) --no-print-directory -k fast-final-floorplan fast-clock-report fast-hold-area \
	    fast-slvt-check fast-scan-check fast-xcheck fast-port-loads fast-route-overflow \
	    fast-power-check

fast-final-floorplan:
	$(FAST_FINAL_MAKE) final-floorplan

fast-clock-report:
	$(FAST_FINAL_MAKE) clock-report

# Hold buffers of the tree, port, route and spare stages
FAST_STAGE_LOGS      = $(addprefix $(FAST_BACKEND)/logs/,cts.log port_nets.log route.log) \
                       $(addprefix $(FAST_LAYOUT)/logs/,spares_place.log spares_hold.log spares_scratch.log \
                                                         spares_clear.log spares_join.log finish.log)

fast-hold-area:
	python3 scripts/check_hold_area.py $(FAST_FINAL_DEF) $(CHECK_LEFS) $(addprefix --log ,$(FAST_STAGE_LOGS))

fast-slvt-check:
	$(FAST_FINAL_MAKE) slvt-share

fast-scan-check:
	$(FAST_FINAL_MAKE) scan-sim SCAN_THREADS=$(THREADS)

fast-port-loads:
	python3 scripts/check_port_loads.py $(FAST_FINAL_DEF)

# The overflow before detailed routing is printed and bounds nothing, but a
# missing or unreadable line fails
fast-route-overflow:
	@test -f $(FAST_ROUTE_LOG) || { echo "route overflow: FAIL: no route log $(FAST_ROUTE_LOG)"; exit 1; }
	@count=$$(sed -n 's/^route: \([0-9][0-9]*\) gcell edges over capacity before detailed route$$/\1/p' \
	          $(FAST_ROUTE_LOG)); \
	test "$$(echo $$count | wc -w)" -eq 1 \
	    || { echo "route overflow: FAIL: no single overflow line in $(FAST_ROUTE_LOG)"; exit 1; }; \
	echo "route overflow: $$count gcell edges over capacity before detailed route ($(FAST_ROUTE_LOG))"

# ----------------------------------------------------------------------------
# Faulty inputs that the checks must refuse
# ----------------------------------------------------------------------------

# The copies are made from the final layout at each run, as for the compact
# derivative. Each must fail for this target to pass.
FAST_BAD_RTL = $(patsubst $(FAST_RTL_DIR)/%,$(FAST_BAD_DIR)/rtl/%,$(FAST_RTL))

.PHONY: fast-checks-bad
fast-checks-bad: fast-sources
	@rm -rf $(FAST_BAD_DIR) && mkdir -p $(FAST_BAD_DIR)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\(    - u_cur_store\.g_block\\\[0\\\]\.u_sram\.u_ram .*\) FN ;/\1 N ;/' \
	    $(FAST_FINAL_DEF) > $(FAST_BAD_DIR)/macro_flipped.def
	! $(FAST_FINAL_MAKE) final-floorplan FINAL_DEF=$(FAST_BAD_DIR)/macro_flipped.def \
	    -o $(FAST_BAD_DIR)/macro_flipped.def > $(FAST_BAD_DIR)/macro_flipped.log 2>&1
	@grep -h '^FAIL current-block macros' $(FAST_BAD_DIR)/macro_flipped.log
	! $(FAST_FINAL_MAKE) clock-report BACKEND_DIR=$(FAST_BAD_DIR)/clock FINAL_DEF=$(FAST_FLOW)/6_place.def \
	    CLOCK_ESTIMATE=1 -o $(FAST_FLOW)/6_place.def > $(FAST_BAD_DIR)/clock.log 2>&1
	@grep -h '^FAIL ' $(FAST_BAD_DIR)/clock/logs/clock_report.log | head -4
	! python3 scripts/check_hold_area.py $(FAST_FINAL_DEF) $(CHECK_LEFS) --prefix '' > $(FAST_BAD_DIR)/hold.log
	@grep -h '^hold area: FAIL' $(FAST_BAD_DIR)/hold.log
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FAST_FINAL_DEF) > $(FAST_BAD_DIR)/slvt.def
	! $(FAST_FINAL_MAKE) slvt-share FINAL_DEF=$(FAST_BAD_DIR)/slvt.def -o $(FAST_BAD_DIR)/slvt.def \
	    > $(FAST_BAD_DIR)/slvt.log 2>&1
	@grep -h '^SLVT share: FAIL' $(FAST_BAD_DIR)/slvt.log
	! python3 scripts/scan_sim.py $(FAST_FINAL_V) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	    --model tb/models/fakeram7_64x256.v --work $(FAST_BAD_DIR)/scan --threads $(THREADS) --cut 3:100 \
	    > $(FAST_BAD_DIR)/scan.log 2>&1
	@grep -h '^scan sim: FAIL' $(FAST_BAD_DIR)/scan.log
	cp -r $(FAST_RTL_DIR) $(FAST_BAD_DIR)/rtl
	sed -i "s/res_valid   <= 1'b0;/res_valid   <= 1'bx;/" $(FAST_BAD_DIR)/rtl/ime_mode_decide.v
	@grep -q "res_valid   <= 1'bx;" $(FAST_BAD_DIR)/rtl/ime_mode_decide.v
	! $(MAKE) --no-print-directory fast-xcheck FAST_XCHECK_RTL="$(FAST_BAD_RTL)" \
	    FAST_XCHECK_DIR=$(FAST_BAD_DIR)/xcheck > $(FAST_BAD_DIR)/xcheck.log 2>&1
	@grep -h -m1 'BENCH FAIL xcheck: control output unknown' $(FAST_BAD_DIR)/xcheck/xcheck.log
	sed '/^NETS/,/^END NETS/ s/^\(    - res_valid ( PIN res_valid ) ( \([^ ]*\) Y )\)/\1 ( \2 A )/' \
	    $(FAST_FINAL_DEF) > $(FAST_BAD_DIR)/port_loaded.def
	! python3 scripts/check_port_loads.py $(FAST_BAD_DIR)/port_loaded.def > $(FAST_BAD_DIR)/port_loads.log
	@grep -h '^port loads:   res_valid' $(FAST_BAD_DIR)/port_loads.log
	grep -v '^route: [0-9]* gcell edges over capacity before detailed route' $(FAST_ROUTE_LOG) \
	    > $(FAST_BAD_DIR)/route_no_line.log
	! $(MAKE) --no-print-directory fast-route-overflow FAST_ROUTE_LOG=$(FAST_BAD_DIR)/route_no_line.log
	! $(MAKE) --no-print-directory fast-route-overflow FAST_ROUTE_LOG=$(FAST_BAD_DIR)/route_missing.log
	sed 's/^route: [0-9]* gcell edges over capacity before detailed route/route: many gcell edges over capacity before detailed route/' \
	    $(FAST_ROUTE_LOG) > $(FAST_BAD_DIR)/route_unread.log
	! $(MAKE) --no-print-directory fast-route-overflow FAST_ROUTE_LOG=$(FAST_BAD_DIR)/route_unread.log
	sed '0,/^  \["M9", /s//  ["M9", 1/' $(FAST_POWER) > $(FAST_BAD_DIR)/power_moved.toml
	! $(MAKE) --no-print-directory fast-power-check FAST_POWER=$(FAST_BAD_DIR)/power_moved.toml
	@echo "fast checks: every faulty input refused"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are timed at the grade's period. Its supply pins lie under
# release 1.3's bumps.
.PHONY: fast-handoff fast-handoff-check

fast-handoff: fast-clock-report
	$(FAST_FINAL_MAKE) handoff-views HANDOFF_BUMPS="$(FAST_BUMPS)"

# The block's own timing of func is taken with the grade's constraints too.
# The quoted text is expanded by the shell of handoff-check-timing, once for
# each mode.
FAST_CHECK_SDC       = $$$$( [ $$$$mode = func ] && echo $(FAST_SDC) || echo constraints/$$$$mode.sdc )

fast-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(FAST_FINAL) HANDOFF_CHECK_DIR=$(FAST_DIR)/handoff_check \
	    HANDOFF_CHECK_SDC='$(FAST_CHECK_SDC)'

# ----------------------------------------------------------------------------
# Footprint of the hand-off LEF
# ----------------------------------------------------------------------------

# The grade drops into release 1.3's place on the chip, so its abstract must
# carry the outline, pins and supply pins of the release 1.6 layout there
FAST_LEF            := $(FAST_HANDOFF)/nowra_ime.lef
FAST_LEF_REFERENCE  ?= $(STATUS_DIR)/handoff/nowra_ime.lef
FAST_LEF_BAD         = $(FAST_CHECK_DIR)/lef_bad
# The extra M9 straps of the channels lie under release 1.3's bumps and add
# pieces to the supply pins there, under the 16 um pads
FAST_LEF_CHECK       = python3 scripts/check_lef_footprint.py --reference $(FAST_LEF_REFERENCE) --bump-pad 16

.PHONY: fast-lef-check fast-lef-check-bad

fast-lef-check:
	$(FAST_LEF_CHECK) $(FAST_LEF)

# $(call fast_lef_refused,COPY,PATTERN): the check must fail on the copy
# with a line that matches the pattern
define fast_lef_refused
	! $(FAST_LEF_CHECK) $(FAST_LEF_BAD)/$(1).lef > $(FAST_LEF_BAD)/$(1).log 2>&1
	@grep -h -m2 '$(2)' $(FAST_LEF_BAD)/$(1).log
endef

# Copies of the grade's LEF: the clock pin moved by four M5 tracks, a pin
# renamed, the outline one row taller, a pin dropped, a statement the check
# does not know, a supply piece off the bumps and no file at all. Each must fail for this target to pass.
fast-lef-check-bad:
	@rm -rf $(FAST_LEF_BAD) && mkdir -p $(FAST_LEF_BAD)
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.192; $$4 += 0.192; pin = 0 } { print }' \
	    $(FAST_LEF) > $(FAST_LEF_BAD)/pin_moved.lef
	$(call fast_lef_refused,pin_moved,^FAIL pin clk:)
	sed 's/^  PIN res_valid$$/  PIN res_valid_n/; s/^  END res_valid$$/  END res_valid_n/' \
	    $(FAST_LEF) > $(FAST_LEF_BAD)/pin_renamed.lef
	$(call fast_lef_refused,pin_renamed,^FAIL pins:)
	awk '$$1 == "SIZE" && $$3 == "BY" { $$4 += 0.27 } { print }' $(FAST_LEF) > $(FAST_LEF_BAD)/size_changed.lef
	$(call fast_lef_refused,size_changed,^FAIL macro:)
	awk '/^  PIN cur_valid$$/ { drop = 1 } !drop { print } /^  END cur_valid$$/ { drop = 0 }' \
	    $(FAST_LEF) > $(FAST_LEF_BAD)/pin_dropped.lef
	$(call fast_lef_refused,pin_dropped,^FAIL pins:)
	sed '0,/^  CLASS BLOCK ;$$/s//  CLASS BLOCK ;\n  DENSITY ;/' $(FAST_LEF) > $(FAST_LEF_BAD)/unknown.lef
	$(call fast_lef_refused,unknown,^FAIL parse:)
	awk '/^  PIN VDD$$/ { pin = 1 } pin && $$1 == "RECT" && !done { print; $$3 += 25; $$5 += 25; done = 1 } { print }' \
	    $(FAST_LEF) > $(FAST_LEF_BAD)/supply_off_bumps.lef
	$(call fast_lef_refused,supply_off_bumps,^FAIL pin VDD:)
	$(call fast_lef_refused,missing,^FAIL parse:)
	@echo "fast LEF check: every faulty copy refused"
