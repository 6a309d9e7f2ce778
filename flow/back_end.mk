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

# Repair on the routed layout
# Sign-off times the slow corner with the extracted capacitance 12% above the
# rule file's nominal value, which the flow's extraction does not add. On the
# first layout of the review fixes its worst paths read up to 0.98 ns worse
# at sign-off than in the flow, where long wires hung on weak drivers. On the
# final layout of those fixes the worst endpoint read 0.82 ns worse at
# sign-off (runs/clock_signoff.rst), so the repair aims 0.85 ns past zero,
# and holds slew and load a tenth inside the cells' limits (2.507 ns and
# 300 fF).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/reset_buffers.tcl
export ROUTED_REPAIR_TCL = $(FLOW_DIR)/../tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = 0.85
export ROUTED_HOLD_MARGIN = 0.1
export ROUTED_MAX_TRANSITION = 2.25
export ROUTED_MAX_CAPACITANCE = 0.27

# Fill cells only: decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
# Static drop is judged at sign-off, at the block's supply pins, so the
# flow's own analysis over the whole grid is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
