# ============================================================================
# layout.mk
# Layout flow of the 1.2 GHz grade
# ============================================================================

FAST_VARIANT       := fast/settings.tcl
FAST_FLOW          := $(FAST_DIR)/flow
FAST_BACKEND       := $(FAST_DIR)/backend

# The flow and backend stages of release 1.0, run on the grade's folders with
# its netlist, constraints and settings
FAST_VARS           = FLOW_DIR=$(FAST_FLOW) FLOW_NETLIST=$(FAST_NETLIST) FLOW_VARIANT=$(FAST_VARIANT) \
                      FLOW_SDC=$(FAST_SDC) \
                      BACKEND_DIR=$(FAST_BACKEND) BACKEND_PLACED=$(FAST_FLOW)/6_place.odb \
                      BACKEND_ROUTE_START=$(FAST_BACKEND)/5_1_ports.odb \
                      FINAL_DEF=$(FAST_FLOW)/routed.def FINAL_GDS=$(FAST_FLOW)/routed.gds \
                      BACKEND_ECO_MARKERS=fast/signoff_markers.txt
FAST_MAKE           = $(MAKE) --no-print-directory $(FAST_VARS)

.PHONY: fast-floorplan fast-place fast-flow-ci fast-cts fast-ports fast-groute fast-route fast-routed

# The counted area is checked before the floorplan stage
fast-floorplan: fast-area-check
	$(FAST_MAKE) floorplan

fast-place: fast-area-check
	$(FAST_MAKE) place

# Continuous integration: through global placement and stitching, with the
# floorplan and scan targets
fast-flow-ci: fast-area-check
	$(FAST_MAKE) flow-ci

fast-cts: fast-place
	$(FAST_MAKE) cts

# ----------------------------------------------------------------------------
# Output ports on nets of their own
# ----------------------------------------------------------------------------

# Release 1.4's port stage, after the tree's port buffers
$(eval $(call content_stamp,$(FAST_BACKEND)/ports.sha256,$(FAST_BACKEND)/5_cts.odb compact/port_nets.tcl flow/settings.tcl flow/cts_corners.tcl $(FAST_VARIANT) $(FAST_SDC) constraints/common.sdc))
$(FAST_BACKEND)/5_1_ports.odb: $(FAST_BACKEND)/ports.sha256
	@mkdir -p $(FAST_BACKEND)/logs $(FAST_BACKEND)/reports
	@echo "fast: port_nets"
	@BACKEND_BUILD=$(abspath $(FAST_BACKEND)) FLOW_BUILD=$(abspath $(FAST_FLOW)) FLOW_NETLIST=$(FAST_NETLIST) \
	    FLOW_VARIANT=$(FAST_VARIANT) FLOW_SDC=$(FAST_SDC) \
	    /usr/bin/time -f 'fast: port_nets wall %e s, peak %M kB' -o $(FAST_BACKEND)/logs/port_nets.time \
	    $(PNR) compact/port_nets.tcl > $(FAST_BACKEND)/logs/port_nets.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(FAST_BACKEND)/logs/port_nets.log; tail -20 $(FAST_BACKEND)/logs/port_nets.log; exit 1; }
	@cat $(FAST_BACKEND)/logs/port_nets.time
	@grep -h '^ports: ' $(FAST_BACKEND)/logs/port_nets.log

fast-ports: fast-cts
	$(FAST_MAKE) $(FAST_BACKEND)/5_1_ports.odb

# A trial of the global route alone, to judge a placement
fast-groute: fast-ports
	@mkdir -p $(FAST_DIR)/groute/logs $(FAST_DIR)/groute/reports
	BACKEND_BUILD=$(abspath $(FAST_DIR)/groute) BACKEND_ROUTE_START=$(abspath $(FAST_BACKEND)/5_1_ports.odb) \
	    FLOW_BUILD=$(abspath $(FAST_FLOW)) FLOW_NETLIST=$(FAST_NETLIST) FLOW_VARIANT=$(FAST_VARIANT) \
	    FLOW_SDC=$(FAST_SDC) ROUTE_GLOBAL_ONLY=1 ROUTE_ALLOW_OVERFLOW=1 \
	    $(PNR) flow/route.tcl > $(FAST_DIR)/groute/logs/route.log 2>&1 \
	    || { tail -20 $(FAST_DIR)/groute/logs/route.log; exit 1; }
	@grep -h '^route: ' $(FAST_DIR)/groute/logs/route.log

fast-route: fast-ports
	$(FAST_MAKE) route

fast-routed: fast-ports
	$(FAST_MAKE) gds
