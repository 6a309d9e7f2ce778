# The programs behind each step, included by the Makefile

# Synthesis: gatesyn, from the Tcl script beside this file
SYNTH_RUN = SYNTH_EFFORT=medium SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" gatesyn tools/synth.tcl

# Layout: OpenROAD-flow-scripts with laypnr in place of openroad
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)
ORFS_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE) NET_LAYERS_TCL=$(CURDIR)/tools/net_layers.tcl \
  ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl

# Equivalence: eqcheck, driven by the hook beside this file
LEC_RUN = tools/lec.sh

# Routed repair: its figures from the detailed-route log, as JSON
REPAIR_LOG = python3 tools/repair_log.py

# Simulation: poppy in four states, with the kit's cell and SRAM models
SIM_RUN = tools/sim.sh

# Simulation of many runs: poppy's verilate mode builds the bench once
SIM_BUILD = tools/sim_build.sh
SIM_BENCH = tools/sim_bench.sh

# Programs that the build needs on the path
TOOLS = gatesyn laypnr eqcheck poppy
