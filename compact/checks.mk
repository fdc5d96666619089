# ============================================================================
# checks.mk
# Own checks, views and CI of the compact derivative
# ============================================================================

COMPACT_LAYOUT      ?= $(COMPACT_DIR)/layout
COMPACT_FINAL_DEF   ?= $(COMPACT_LAYOUT)/final.def
COMPACT_FINAL_GDS   ?= $(COMPACT_LAYOUT)/final.gds
COMPACT_FINAL_V     ?= $(COMPACT_LAYOUT)/nowra_ime.final.v
COMPACT_CHECK_DIR   ?= $(COMPACT_LAYOUT)/checks
COMPACT_BAD_DIR      = $(COMPACT_CHECK_DIR)/bad
COMPACT_ROUTE_LOG   ?= $(COMPACT_BACKEND)/logs/route.log
COMPACT_CONFIG      := signoff/nowra_ime_compact.toml

# The final layout comes from the spare stage. The targets of release 1.0
# run on it through these variables, and -o keeps make from rebuilding it
# or any stage before it.
COMPACT_FINAL        = BACKEND_DIR=$(COMPACT_LAYOUT) FINAL_DEF=$(COMPACT_FINAL_DEF) FINAL_GDS=$(COMPACT_FINAL_GDS) \
                       FLOW_DIR=$(COMPACT_FLOW) FLOW_VARIANT=$(COMPACT_VARIANT) HANDOFF_DIR=$(COMPACT_DIR)/handoff
COMPACT_BUILT        = -o $(COMPACT_LAYOUT)/8_final.odb -o $(COMPACT_FINAL_DEF) -o $(COMPACT_FINAL_GDS) \
                       -o $(COMPACT_FINAL_V) -o $(COMPACT_LAYOUT)/nowra_ime.spef
COMPACT_FINAL_MAKE   = $(MAKE) --no-print-directory $(COMPACT_FINAL) $(COMPACT_BUILT)

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# One bump column over each macro column, 24 bumps a rail
COMPACT_POWER       ?= signoff/nowra_ime_compact_power.toml
COMPACT_BUMPS       := --first-x 20 --vdd-y 12.5 --vss-y 37.5

.PHONY: compact-power compact-power-check

compact-power:
	python3 scripts/power_sources.py $(COMPACT_BUMPS) $(COMPACT_FINAL_DEF) $(COMPACT_POWER)

compact-power-check:
	@mkdir -p $(COMPACT_CHECK_DIR)
	python3 scripts/power_sources.py $(COMPACT_BUMPS) $(COMPACT_FINAL_DEF) $(COMPACT_CHECK_DIR)/power.toml
	@cmp -s $(COMPACT_POWER) $(COMPACT_CHECK_DIR)/power.toml \
	    && echo "compact power: $(COMPACT_POWER) matches $(COMPACT_FINAL_DEF)" \
	    || { diff $(COMPACT_POWER) $(COMPACT_CHECK_DIR)/power.toml | head -8; \
	         echo "compact power: FAIL: $(COMPACT_POWER) differs from the final layout (make compact-power)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: compact-own-checks compact-final-floorplan compact-clock-report compact-hold-area compact-slvt-check \
        compact-scan-check compact-port-loads compact-route-overflow

compact-own-checks:
	$(MAKE) --no-print-directory -k compact-final-floorplan compact-clock-report compact-hold-area \
	    compact-slvt-check compact-scan-check compact-xcheck compact-port-loads compact-route-overflow \
	    compact-power-check

# Utilization against the derivative's floorplan at the start of placement
compact-final-floorplan:
	$(COMPACT_FINAL_MAKE) final-floorplan

compact-clock-report:
	$(COMPACT_FINAL_MAKE) clock-report

# Hold buffers of the tree, port, route and spare stages
COMPACT_STAGE_LOGS   = $(addprefix $(COMPACT_BACKEND)/logs/,cts.log port_nets.log route.log) \
                       $(addprefix $(COMPACT_LAYOUT)/logs/,spares_place.log spares_hold.log spares_scratch.log \
                                                            spares_clear.log spares_join.log finish.log)

compact-hold-area:
	python3 scripts/check_hold_area.py $(COMPACT_FINAL_DEF) $(CHECK_LEFS) $(addprefix --log ,$(COMPACT_STAGE_LOGS))

compact-slvt-check:
	$(COMPACT_FINAL_MAKE) slvt-share

compact-scan-check:
	$(COMPACT_FINAL_MAKE) scan-sim SCAN_THREADS=$(THREADS)

compact-port-loads:
	python3 scripts/check_port_loads.py $(COMPACT_FINAL_DEF)

# The overflow before detailed routing, which the sign-off does not check. The
# figure is printed and bounds nothing here, since it stands open in
# signoff/pending while above zero, but a missing or unreadable line fails.
compact-route-overflow:
	@test -f $(COMPACT_ROUTE_LOG) || { echo "route overflow: FAIL: no route log $(COMPACT_ROUTE_LOG)"; exit 1; }
	@count=$$(sed -n 's/^route: \([0-9][0-9]*\) gcell edges over capacity before detailed route$$/\1/p' \
	          $(COMPACT_ROUTE_LOG)); \
	test "$$(echo $$count | wc -w)" -eq 1 \
	    || { echo "route overflow: FAIL: no single overflow line in $(COMPACT_ROUTE_LOG)"; exit 1; }; \
	echo "route overflow: $$count gcell edges over capacity before detailed route ($(COMPACT_ROUTE_LOG))"

# ----------------------------------------------------------------------------
# Faulty inputs that the checks must refuse
# ----------------------------------------------------------------------------

# The copies are made from the final layout at each run: a current-block
# macro flipped, the placed layout before the tree timed on estimated wires,
# every cell counted as a hold buffer, every RVT cell made SLVT, one chain
# link cut, a result valid register reset to X, a port buffer loading its own
# port net, a route log without its overflow line, one with the figure
# unreadable, no route log at all and a power feed file with one point
# moved. Each must fail for this target to pass.
COMPACT_BAD_RTL = $(patsubst $(STATUS_RTL_DIR)/%,$(COMPACT_BAD_DIR)/rtl/%,$(STATUS_RTL))

.PHONY: compact-checks-bad
compact-checks-bad: status-sources
	@rm -rf $(COMPACT_BAD_DIR) && mkdir -p $(COMPACT_BAD_DIR)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\(    - u_cur_store\.g_block\\\[0\\\]\.u_sram\.u_ram .*\) FN ;/\1 N ;/' \
	    $(COMPACT_FINAL_DEF) > $(COMPACT_BAD_DIR)/macro_flipped.def
	! $(COMPACT_FINAL_MAKE) final-floorplan FINAL_DEF=$(COMPACT_BAD_DIR)/macro_flipped.def \
	    -o $(COMPACT_BAD_DIR)/macro_flipped.def > $(COMPACT_BAD_DIR)/macro_flipped.log 2>&1
	@grep -h '^FAIL current-block macros' $(COMPACT_BAD_DIR)/macro_flipped.log
	! $(COMPACT_FINAL_MAKE) clock-report BACKEND_DIR=$(COMPACT_BAD_DIR)/clock FINAL_DEF=$(COMPACT_FLOW)/6_place.def \
	    CLOCK_ESTIMATE=1 -o $(COMPACT_FLOW)/6_place.def > $(COMPACT_BAD_DIR)/clock.log 2>&1
	@grep -h '^FAIL ' $(COMPACT_BAD_DIR)/clock/logs/clock_report.log | head -4
	! python3 scripts/check_hold_area.py $(COMPACT_FINAL_DEF) $(CHECK_LEFS) --prefix '' > $(COMPACT_BAD_DIR)/hold.log
	@grep -h '^hold area: FAIL' $(COMPACT_BAD_DIR)/hold.log
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(COMPACT_FINAL_DEF) > $(COMPACT_BAD_DIR)/slvt.def
	! $(COMPACT_FINAL_MAKE) slvt-share FINAL_DEF=$(COMPACT_BAD_DIR)/slvt.def -o $(COMPACT_BAD_DIR)/slvt.def \
	    > $(COMPACT_BAD_DIR)/slvt.log 2>&1
	@grep -h '^SLVT share: FAIL' $(COMPACT_BAD_DIR)/slvt.log
	! python3 scripts/scan_sim.py $(COMPACT_FINAL_V) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	    --model tb/models/fakeram7_64x256.v --work $(COMPACT_BAD_DIR)/scan --threads $(THREADS) --cut 3:100 \
	    > $(COMPACT_BAD_DIR)/scan.log 2>&1
	@grep -h '^scan sim: FAIL' $(COMPACT_BAD_DIR)/scan.log
	cp -r $(STATUS_RTL_DIR) $(COMPACT_BAD_DIR)/rtl
	sed -i "s/res_valid   <= 1'b0;/res_valid   <= 1'bx;/" $(COMPACT_BAD_DIR)/rtl/ime_mode_decide.v
	@grep -q "res_valid   <= 1'bx;" $(COMPACT_BAD_DIR)/rtl/ime_mode_decide.v
	! $(MAKE) --no-print-directory compact-xcheck COMPACT_XCHECK_RTL="$(COMPACT_BAD_RTL)" \
	    COMPACT_XCHECK_DIR=$(COMPACT_BAD_DIR)/xcheck > $(COMPACT_BAD_DIR)/xcheck.log 2>&1
	@grep -h -m1 'BENCH FAIL xcheck: control output unknown' $(COMPACT_BAD_DIR)/xcheck/xcheck.log
	sed '/^NETS/,/^END NETS/ s/^\(    - res_valid ( PIN res_valid ) ( \([^ ]*\) Y )\)/\1 ( \2 A )/' \
	    $(COMPACT_FINAL_DEF) > $(COMPACT_BAD_DIR)/port_loaded.def
	! python3 scripts/check_port_loads.py $(COMPACT_BAD_DIR)/port_loaded.def > $(COMPACT_BAD_DIR)/port_loads.log
	@grep -h '^port loads:   res_valid' $(COMPACT_BAD_DIR)/port_loads.log
	grep -v '^route: [0-9]* gcell edges over capacity before detailed route' $(COMPACT_ROUTE_LOG) \
	    > $(COMPACT_BAD_DIR)/route_no_line.log
	! $(MAKE) --no-print-directory compact-route-overflow COMPACT_ROUTE_LOG=$(COMPACT_BAD_DIR)/route_no_line.log
	! $(MAKE) --no-print-directory compact-route-overflow COMPACT_ROUTE_LOG=$(COMPACT_BAD_DIR)/route_missing.log
	sed 's/^route: [0-9]* gcell edges over capacity before detailed route/route: many gcell edges over capacity before detailed route/' \
	    $(COMPACT_ROUTE_LOG) > $(COMPACT_BAD_DIR)/route_unread.log
	! $(MAKE) --no-print-directory compact-route-overflow COMPACT_ROUTE_LOG=$(COMPACT_BAD_DIR)/route_unread.log
	sed '0,/^  \["M9", /s//  ["M9", 1/' $(COMPACT_POWER) > $(COMPACT_BAD_DIR)/power_moved.toml
	! $(MAKE) --no-print-directory compact-power-check COMPACT_POWER=$(COMPACT_BAD_DIR)/power_moved.toml
	@echo "compact checks: every faulty input refused"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: compact-handoff compact-handoff-check

# The supply pins of the abstract lie under the derivative's own bumps
compact-handoff: compact-clock-report
	$(COMPACT_FINAL_MAKE) handoff-views HANDOFF_BUMPS="$(COMPACT_BUMPS)"

compact-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(COMPACT_FINAL) HANDOFF_CHECK_DIR=$(COMPACT_DIR)/handoff_check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Through placement with the floorplan check, then the early sign-off on the
# placed layout
.PHONY: compact-ci
compact-ci: compact-flow-ci
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/6_place.def -j $(THREADS) \
	    --out $(BUILD)/signoff/compact_early
