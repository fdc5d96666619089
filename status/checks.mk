# ============================================================================
# checks.mk
# Own checks and views of the release 1.6 layout
# ============================================================================

STATUS_LAYOUT         ?= $(STATUS_DIR)/layout
STATUS_FINAL_DEF      ?= $(STATUS_LAYOUT)/final.def
STATUS_FINAL_GDS      ?= $(STATUS_LAYOUT)/final.gds
STATUS_FINAL_V        ?= $(STATUS_LAYOUT)/nowra_ime.final.v
STATUS_CHECK_DIR      ?= $(STATUS_DIR)/checks
STATUS_BAD_DIR         = $(STATUS_CHECK_DIR)/bad
STATUS_HANDOFF        := $(STATUS_DIR)/handoff
STATUS_ROUTE_LOG      ?= $(STATUS_BACKEND)/logs/route.log

# Release 1.0's targets run on the final layout through these variables, with
# its functional constraints, and -o keeps make from rebuilding it or
# any stage before it
STATUS_FINAL           = BACKEND_DIR=$(STATUS_LAYOUT) FINAL_DEF=$(STATUS_FINAL_DEF) FINAL_GDS=$(STATUS_FINAL_GDS) \
                       FLOW_DIR=$(STATUS_FLOW) FLOW_VARIANT=$(STATUS_VARIANT) FLOW_SDC=$(STATUS_SDC) \
                       MODE_SDC_func=$(STATUS_SDC) HANDOFF_DIR=$(STATUS_HANDOFF)
STATUS_BUILT           = -o $(STATUS_LAYOUT)/8_final.odb -o $(STATUS_FINAL_DEF) -o $(STATUS_FINAL_GDS) \
                       -o $(STATUS_FINAL_V) -o $(STATUS_LAYOUT)/nowra_ime.spef
STATUS_FINAL_MAKE      = $(MAKE) --no-print-directory $(STATUS_FINAL) $(STATUS_BUILT)

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# Release 1.3's bump lattice, which is also the script's default
STATUS_POWER          ?= signoff/power_sources.toml
STATUS_BUMPS          := --first-x 8.2 --vdd-y 25 --vss-y 50

.PHONY: status-power status-power-check

status-power:
	python3 scripts/power_sources.py $(STATUS_BUMPS) $(STATUS_FINAL_DEF) $(STATUS_POWER)

status-power-check:
	@mkdir -p $(STATUS_CHECK_DIR)
	python3 scripts/power_sources.py $(STATUS_BUMPS) $(STATUS_FINAL_DEF) $(STATUS_CHECK_DIR)/power.toml
	@cmp -s $(STATUS_POWER) $(STATUS_CHECK_DIR)/power.toml \
	    && echo "status power: $(STATUS_POWER) matches $(STATUS_FINAL_DEF)" \
	    || { diff $(STATUS_POWER) $(STATUS_CHECK_DIR)/power.toml | head -8; \
	         echo "status power: FAIL: $(STATUS_POWER) differs from the final layout (make status-power)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: status-own-checks status-final-floorplan status-clock-report status-hold-area status-slvt-check \
        status-scan-check status-port-loads status-route-overflow

# status-xcheck, the four-state run of the bench, stands with the
# simulator's other targets in tools/tools.mk
status-own-checks:
	$(MAKE) --no-print-directory -k status-final-floorplan status-clock-report status-hold-area \
	    status-slvt-check status-scan-check status-xcheck status-port-loads status-route-overflow \
	    status-power-check

status-final-floorplan:
	$(STATUS_FINAL_MAKE) final-floorplan

status-clock-report:
	$(STATUS_FINAL_MAKE) clock-report

# Hold buffers of the tree, port, route and spare stages
STATUS_STAGE_LOGS      = $(addprefix $(STATUS_BACKEND)/logs/,cts.log port_nets.log route.log) \
                       $(addprefix $(STATUS_LAYOUT)/logs/,spares_place.log spares_hold.log spares_scratch.log \
                                                         spares_clear.log spares_join.log finish.log)

status-hold-area:
	python3 scripts/check_hold_area.py $(STATUS_FINAL_DEF) $(CHECK_LEFS) $(addprefix --log ,$(STATUS_STAGE_LOGS))

status-slvt-check:
	$(STATUS_FINAL_MAKE) slvt-share

status-scan-check:
	$(STATUS_FINAL_MAKE) scan-sim SCAN_THREADS=$(THREADS)

status-port-loads:
	python3 scripts/check_port_loads.py $(STATUS_FINAL_DEF)

# The overflow before detailed routing is printed and bounds nothing, but a
# missing or unreadable line fails
status-route-overflow:
	@test -f $(STATUS_ROUTE_LOG) || { echo "route overflow: FAIL: no route log $(STATUS_ROUTE_LOG)"; exit 1; }
	@count=$$(sed -n 's/^route: \([0-9][0-9]*\) gcell edges over capacity before detailed route$$/\1/p' \
	          $(STATUS_ROUTE_LOG)); \
	test "$$(echo $$count | wc -w)" -eq 1 \
	    || { echo "route overflow: FAIL: no single overflow line in $(STATUS_ROUTE_LOG)"; exit 1; }; \
	echo "route overflow: $$count gcell edges over capacity before detailed route ($(STATUS_ROUTE_LOG))"

# ----------------------------------------------------------------------------
# Faulty inputs that the checks must refuse
# ----------------------------------------------------------------------------

# The copies are made from the final layout at each run, as for the compact
# derivative and the grade. Each must fail for this target to pass.
STATUS_BAD_RTL = $(patsubst $(STATUS_RTL_DIR)/%,$(STATUS_BAD_DIR)/rtl/%,$(STATUS_RTL))

.PHONY: status-checks-bad
status-checks-bad: status-sources
	@rm -rf $(STATUS_BAD_DIR) && mkdir -p $(STATUS_BAD_DIR)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\(    - u_cur_store\.g_block\\\[0\\\]\.u_sram\.u_ram .*\) FN ;/\1 N ;/' \
	    $(STATUS_FINAL_DEF) > $(STATUS_BAD_DIR)/macro_flipped.def
	! $(STATUS_FINAL_MAKE) final-floorplan FINAL_DEF=$(STATUS_BAD_DIR)/macro_flipped.def \
	    -o $(STATUS_BAD_DIR)/macro_flipped.def > $(STATUS_BAD_DIR)/macro_flipped.log 2>&1
	@grep -h '^FAIL current-block macros' $(STATUS_BAD_DIR)/macro_flipped.log
	! $(STATUS_FINAL_MAKE) clock-report BACKEND_DIR=$(STATUS_BAD_DIR)/clock FINAL_DEF=$(STATUS_FLOW)/6_place.def \
	    CLOCK_ESTIMATE=1 -o $(STATUS_FLOW)/6_place.def > $(STATUS_BAD_DIR)/clock.log 2>&1
	@grep -h '^FAIL ' $(STATUS_BAD_DIR)/clock/logs/clock_report.log | head -4
	! python3 scripts/check_hold_area.py $(STATUS_FINAL_DEF) $(CHECK_LEFS) --prefix '' > $(STATUS_BAD_DIR)/hold.log
	@grep -h '^hold area: FAIL' $(STATUS_BAD_DIR)/hold.log
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(STATUS_FINAL_DEF) > $(STATUS_BAD_DIR)/slvt.def
	! $(STATUS_FINAL_MAKE) slvt-share FINAL_DEF=$(STATUS_BAD_DIR)/slvt.def -o $(STATUS_BAD_DIR)/slvt.def \
	    > $(STATUS_BAD_DIR)/slvt.log 2>&1
	@grep -h '^SLVT share: FAIL' $(STATUS_BAD_DIR)/slvt.log
	! python3 scripts/scan_sim.py $(STATUS_FINAL_V) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	    --model tb/models/fakeram7_64x256.v --work $(STATUS_BAD_DIR)/scan --threads $(THREADS) --cut 3:100 \
	    > $(STATUS_BAD_DIR)/scan.log 2>&1
	@grep -h '^scan sim: FAIL' $(STATUS_BAD_DIR)/scan.log
	cp -r $(STATUS_RTL_DIR) $(STATUS_BAD_DIR)/rtl
	sed -i "s/res_valid   <= 1'b0;/res_valid   <= 1'bx;/" $(STATUS_BAD_DIR)/rtl/ime_mode_decide.v
	@grep -q "res_valid   <= 1'bx;" $(STATUS_BAD_DIR)/rtl/ime_mode_decide.v
	! $(MAKE) --no-print-directory status-xcheck STATUS_XCHECK_RTL="$(STATUS_BAD_RTL)" \
	    STATUS_XCHECK_DIR=$(STATUS_BAD_DIR)/xcheck > $(STATUS_BAD_DIR)/xcheck.log 2>&1
	@grep -h -m1 'BENCH FAIL xcheck: control output unknown' $(STATUS_BAD_DIR)/xcheck/xcheck.log
	sed '/^NETS/,/^END NETS/ s/^\(    - res_valid ( PIN res_valid ) ( \([^ ]*\) Y )\)/\1 ( \2 A )/' \
	    $(STATUS_FINAL_DEF) > $(STATUS_BAD_DIR)/port_loaded.def
	! python3 scripts/check_port_loads.py $(STATUS_BAD_DIR)/port_loaded.def > $(STATUS_BAD_DIR)/port_loads.log
	@grep -h '^port loads:   res_valid' $(STATUS_BAD_DIR)/port_loads.log
	grep -v '^route: [0-9]* gcell edges over capacity before detailed route' $(STATUS_ROUTE_LOG) \
	    > $(STATUS_BAD_DIR)/route_no_line.log
	! $(MAKE) --no-print-directory status-route-overflow STATUS_ROUTE_LOG=$(STATUS_BAD_DIR)/route_no_line.log
	! $(MAKE) --no-print-directory status-route-overflow STATUS_ROUTE_LOG=$(STATUS_BAD_DIR)/route_missing.log
	sed 's/^route: [0-9]* gcell edges over capacity before detailed route/route: many gcell edges over capacity before detailed route/' \
	    $(STATUS_ROUTE_LOG) > $(STATUS_BAD_DIR)/route_unread.log
	! $(MAKE) --no-print-directory status-route-overflow STATUS_ROUTE_LOG=$(STATUS_BAD_DIR)/route_unread.log
	sed '0,/^  \["M9", /s//  ["M9", 1/' $(STATUS_POWER) > $(STATUS_BAD_DIR)/power_moved.toml
	! $(MAKE) --no-print-directory status-power-check STATUS_POWER=$(STATUS_BAD_DIR)/power_moved.toml
	@echo "status checks: every faulty input refused"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are timed at 943 ps, and the supply pins lie under release
# 1.3's bumps.
.PHONY: status-handoff status-handoff-check

status-handoff: status-clock-report
	$(STATUS_FINAL_MAKE) handoff-views HANDOFF_BUMPS="$(STATUS_BUMPS)"

# The block's own timing of func is taken with its constraints too.
# The quoted text is expanded by the shell of handoff-check-timing, once for
# each mode.
STATUS_CHECK_SDC       = $$$$( [ $$$$mode = func ] && echo $(STATUS_SDC) || echo constraints/$$$$mode.sdc )

status-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(STATUS_FINAL) HANDOFF_CHECK_DIR=$(STATUS_DIR)/handoff_check \
	    HANDOFF_CHECK_SDC='$(STATUS_CHECK_SDC)'
