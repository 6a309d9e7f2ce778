# Umnak-TXENC layout settings from the clock tree on
# They stand apart from config.mk, so that a change here reruns only the
# stages from the clock tree.

# Clock tree
# A trunk of our own on the streets, then the tree builder below its taps.
# Repair after the tree reads the constraints again, under a name of its own
# because the flow unsets SDC_FILE by then.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CONSTRAINTS_SDC := $(SDC_FILE)

# Routing
# Tracks are set in tracks.tcl, the placer's layer adjustments in
# routing_layers.tcl and those of global routing in route_capacity.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_capacity.tcl

# Repair on the routed layout, extracted as sign-off's corners see it
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_repair.tcl

# Fill cells only: decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
# Static drop is judged at sign-off, at the block's supply pins, so the
# flow's own analysis over the whole grid is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
