# ============================================================================
# compact.mk
# Layout flow of the release 1.4 compact derivative
# ============================================================================

COMPACT_DIR        ?= $(BUILD)/compact
COMPACT_VARIANT    := compact/settings.tcl
COMPACT_FLOW       := $(COMPACT_DIR)/flow
COMPACT_BACKEND    := $(COMPACT_DIR)/backend
COMPACT_NETLIST    := $(STATUS_NETLIST)

# The flow and backend stages of release 1.0, run on the derivative's folders
# with its settings
COMPACT_VARS        = FLOW_DIR=$(COMPACT_FLOW) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_VARIANT=$(COMPACT_VARIANT) \
                      BACKEND_DIR=$(COMPACT_BACKEND) BACKEND_PLACED=$(COMPACT_FLOW)/6_place.odb \
                      BACKEND_ROUTE_START=$(COMPACT_BACKEND)/5_1_ports.odb \
                      FINAL_DEF=$(COMPACT_FLOW)/routed.def FINAL_GDS=$(COMPACT_FLOW)/routed.gds
COMPACT_MAKE        = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact-floorplan compact-place compact-flow-ci compact-check-floorplan compact-cts compact-ports \
        compact-groute compact-route compact-routed

compact-floorplan: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) place

# Continuous integration: through placement, with the floorplan and scan
# targets. The stitch stage leaves two scan-out buffers at their south pins,
# inside the strips kept out under the outer columns, which hold no taps, and
# only legalization moves them out, so the derivative is checked placed.
compact-flow-ci: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) $(COMPACT_FLOW)/6_place.odb
	$(COMPACT_MAKE) check-floorplan PLACED_DEF=$(COMPACT_FLOW)/6_place.def

compact-check-floorplan:
	$(COMPACT_MAKE) check-floorplan

compact-cts: compact-place
	$(COMPACT_MAKE) cts

# ----------------------------------------------------------------------------
# Output ports on nets of their own
# ----------------------------------------------------------------------------

# Release 1.1's rule, as a stage after the tree's port buffers: every output
# port net drives its port alone
$(eval $(call content_stamp,$(COMPACT_BACKEND)/ports.sha256,$(COMPACT_BACKEND)/5_cts.odb compact/port_nets.tcl flow/settings.tcl flow/cts_corners.tcl $(COMPACT_VARIANT) $(FLOW_SDC_FILES)))
$(COMPACT_BACKEND)/5_1_ports.odb: $(COMPACT_BACKEND)/ports.sha256
	@mkdir -p $(COMPACT_BACKEND)/logs $(COMPACT_BACKEND)/reports
	@echo "compact: port_nets"
	@BACKEND_BUILD=$(abspath $(COMPACT_BACKEND)) FLOW_BUILD=$(abspath $(COMPACT_FLOW)) FLOW_NETLIST=$(COMPACT_NETLIST) \
	    FLOW_VARIANT=$(COMPACT_VARIANT) FLOW_SDC=$(FLOW_SDC) \
	    /usr/bin/time -f 'compact: port_nets wall %e s, peak %M kB' -o $(COMPACT_BACKEND)/logs/port_nets.time \
	    $(PNR) compact/port_nets.tcl > $(COMPACT_BACKEND)/logs/port_nets.log 2>&1 \
	    || { grep -h 'FLOW-ERROR' $(COMPACT_BACKEND)/logs/port_nets.log; tail -20 $(COMPACT_BACKEND)/logs/port_nets.log; exit 1; }
	@cat $(COMPACT_BACKEND)/logs/port_nets.time
	@grep -h '^ports: ' $(COMPACT_BACKEND)/logs/port_nets.log

compact-ports: compact-cts
	$(COMPACT_MAKE) $(COMPACT_BACKEND)/5_1_ports.odb

# A trial of the global route alone, to judge a placement: it writes
# 6_groute.odb and the congestion report, and stops before detailed routing
compact-groute: compact-ports
	@mkdir -p $(COMPACT_DIR)/groute/logs $(COMPACT_DIR)/groute/reports
	BACKEND_BUILD=$(abspath $(COMPACT_DIR)/groute) BACKEND_ROUTE_START=$(abspath $(COMPACT_BACKEND)/5_1_ports.odb) \
	    FLOW_BUILD=$(abspath $(COMPACT_FLOW)) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_VARIANT=$(COMPACT_VARIANT) \
	    FLOW_SDC=$(FLOW_SDC) ROUTE_GLOBAL_ONLY=1 ROUTE_ALLOW_OVERFLOW=1 \
	    $(PNR) flow/route.tcl > $(COMPACT_DIR)/groute/logs/route.log 2>&1 \
	    || { tail -20 $(COMPACT_DIR)/groute/logs/route.log; exit 1; }
	@grep -h '^route: ' $(COMPACT_DIR)/groute/logs/route.log

compact-route: compact-ports
	$(COMPACT_MAKE) route

# The routed derivative before its spares: finish and GDS
compact-routed: compact-ports
	$(COMPACT_MAKE) gds

include compact/checks.mk
include compact/spares.mk
