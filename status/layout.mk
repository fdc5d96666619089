# ============================================================================
# layout.mk
# Layout flow of the release 1.6 layout
# ============================================================================

STATUS_VARIANT     := status/settings.tcl
STATUS_SDC         := constraints/func.sdc
STATUS_FLOW        := $(STATUS_DIR)/flow
STATUS_BACKEND     := $(STATUS_DIR)/backend

# The flow and backend stages of release 1.0, run on the release 1.6 folders with
# its netlist, constraints and settings
STATUS_VARS         = FLOW_DIR=$(STATUS_FLOW) FLOW_NETLIST=$(STATUS_NETLIST) FLOW_VARIANT=$(STATUS_VARIANT) \
                      FLOW_SDC=$(STATUS_SDC) \
                      BACKEND_DIR=$(STATUS_BACKEND) BACKEND_PLACED=$(STATUS_FLOW)/6_place.odb \
                      BACKEND_ROUTE_START=$(STATUS_BACKEND)/5_1_ports.odb \
                      FINAL_DEF=$(STATUS_FLOW)/routed.def FINAL_GDS=$(STATUS_FLOW)/routed.gds \
                      BACKEND_ECO_MARKERS=status/signoff_markers.txt
STATUS_MAKE         = $(MAKE) --no-print-directory $(STATUS_VARS)

.PHONY: status-floorplan status-place status-flow-ci status-cts status-ports status-groute status-route status-routed

status-floorplan: $(STATUS_NETLIST)
	$(STATUS_MAKE) floorplan

status-place: $(STATUS_NETLIST)
	$(STATUS_MAKE) place

# Continuous integration: through global placement and stitching, with the
# floorplan and scan targets
status-flow-ci: $(STATUS_NETLIST)
	$(STATUS_MAKE) flow-ci

status-cts: status-place
	$(STATUS_MAKE) cts

# ----------------------------------------------------------------------------
# Output ports on nets of their own
# ----------------------------------------------------------------------------

# Release 1.4's port stage, after the tree's port buffers
$(eval $(call content_stamp,$(STATUS_BACKEND)/ports.sha256,$(STATUS_BACKEND)/5_cts.odb compact/port_nets.tcl flow/settings.tcl flow/cts_corners.tcl $(STATUS_VARIANT) $(STATUS_SDC) $(FLOW_SDC_FILES)))
$(STATUS_BACKEND)/5_1_ports.odb: $(STATUS_BACKEND)/ports.sha256
	@mkdir -p $(STATUS_BACKEND)/logs $(STATUS_BACKEND)/reports
	@echo "status: port_nets"
	@BACKEND_BUILD=$(abspath $(STATUS_BACKEND)) FLOW_BUILD=$(abspath $(STATUS_FLOW)) FLOW_NETLIST=$(STATUS_NETLIST) \
	    FLOW_VARIANT=$(STATUS_VARIANT) FLOW_SDC=$(STATUS_SDC) \
	    /usr/bin/time -f 'status: port_nets wall %e s, peak %M kB' -o $(STATUS_BACKEND)/logs/port_nets.time \
	    $(PNR) compact/port_nets.tcl > $(STATUS_BACKEND)/logs/port_nets.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(STATUS_BACKEND)/logs/port_nets.log; tail -20 $(STATUS_BACKEND)/logs/port_nets.log; exit 1; }
	@cat $(STATUS_BACKEND)/logs/port_nets.time
	@grep -h '^ports: ' $(STATUS_BACKEND)/logs/port_nets.log

status-ports: status-cts
	$(STATUS_MAKE) $(STATUS_BACKEND)/5_1_ports.odb

# A trial of the global route alone, to judge a placement
status-groute: status-ports
	@mkdir -p $(STATUS_DIR)/groute/logs $(STATUS_DIR)/groute/reports
	BACKEND_BUILD=$(abspath $(STATUS_DIR)/groute) BACKEND_ROUTE_START=$(abspath $(STATUS_BACKEND)/5_1_ports.odb) \
	    FLOW_BUILD=$(abspath $(STATUS_FLOW)) FLOW_NETLIST=$(STATUS_NETLIST) FLOW_VARIANT=$(STATUS_VARIANT) \
	    FLOW_SDC=$(STATUS_SDC) ROUTE_GLOBAL_ONLY=1 ROUTE_ALLOW_OVERFLOW=1 \
	    $(PNR) flow/route.tcl > $(STATUS_DIR)/groute/logs/route.log 2>&1 \
	    || { tail -20 $(STATUS_DIR)/groute/logs/route.log; exit 1; }
	@grep -h '^route: ' $(STATUS_DIR)/groute/logs/route.log

status-route: status-ports
	$(STATUS_MAKE) route

status-routed: status-ports
	$(STATUS_MAKE) gds

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: status-equiv-placed status-early

# The placed and stitched netlist against the release 1.6 RTL. The floorplan
# takes the revision tie cells out for the spare stage, so they are put back
# in a copy first.
status-equiv-placed: status-flow-ci
	python3 scripts/revision_ties_netlist.py $(STATUS_FLOW)/5_stitch.v --ties $(STATUS_FLOW)/reports/revision_ties.txt \
	    --out $(STATUS_FLOW)/5_stitch_ties.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(STATUS_FLOW)/5_stitch_ties.v EQUIV_RTL_DIR=$(STATUS_RTL_DIR)

status-early: status-flow-ci
	signoff run $(STATUS_CONFIG) --early $(STATUS_FLOW)/5_stitch.def -j $(THREADS) --out $(BUILD)/signoff/status_early
