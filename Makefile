# Umnak-TXENC build: synthesis, layout of Rev A, Rev B's metal-only change,
# sign-off and the checks of CI

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

BUILD := build/txenc
SYNTH_DIR := $(BUILD)/synth
FLOW_WORK := $(BUILD)/flow_reva
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/txenc/reva
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/txenc/reva
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/txenc/reva
KEYS := $(BUILD)/keys
REVA_RESULTS := $(RESULTS)

include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

FLOORPLAN_SCRIPTS := flow/config.mk flow/txenc_func.sdc flow/parasitics.tcl flow/tracks.tcl flow/routing_layers.tcl flow/streets.tcl \
  flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/clock_root.tcl flow/pins.tcl flow/rows.tcl \
  flow/pdn.tcl flow/export.tcl flow/status_hooks.tcl
PLACE_SCRIPTS := flow/config.mk flow/apb_strip.tcl flow/streets.tcl flow/scan_stitch.tcl flow/spares.tcl flow/keepout_registers.tcl flow/clock_root.tcl flow/port_buffers.tcl
CTS_SCRIPTS := flow/config.mk flow/back_end.mk flow/apb_strip.tcl flow/txenc_func.sdc flow/clock_trunk.tcl flow/cts_repair.tcl
ROUTE_SCRIPTS := flow/config.mk flow/back_end.mk flow/apb_strip.tcl flow/routing_layers.tcl flow/route_capacity.tcl flow/pdn.tcl flow/reset_buffers.tcl tools/routed_repair.tcl
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef

# Synthesis of a list of files: $(1) output folder, $(2) files
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_TOP=txenc \
	SYNTH_FILES="$(2)" SYNTH_SDC=flow/txenc_func.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	$(SYNTH_RUN) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ { logic += $$1 } $$3 ~ /^sg13g2_/ { cells += $$1 } \
	  END { printf "cells %d, logic cells without buffers and ties %d\n", cells, logic }' \
	  $(1)/cells.rpt | tee $(1)/count.txt
endef

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=reva NUM_CORES=$(THREADS) $(ORFS_TOOLS)

.PHONY: all synth floorplan place cts grt route final gds lec early check-floorplan check-spares \
  check-clock check-resets check-tools ci clean FORCE
all: gds

# Key of a stage: $(1) key file, $(2) input files
# A stage runs again only when the content of its inputs changed, because its
# key of their checksums is rewritten only when it differs.
define key
	@mkdir -p $(KEYS)
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Database and DEF of a stage: $(1) stage name
define export_stage
	STAGE_DB=$(RESULTS)/$(1).odb STAGE_OUT=$(RESULTS)/$(1) $(LAYOUT_RUN) flow/export.tcl > $(RESULTS)/$(1).export.log 2>&1
endef

# Synthesis of rtl/, from which the layout is built, and the reference of
# sign-off and of the equivalence checks
$(KEYS)/synth.key: FORCE
	$(call key,$@,$(RTL_FILES) flow/txenc_func.sdc tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/txenc.v: $(KEYS)/synth.key
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/txenc.v
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/txenc.v $(RESULTS)/1_2_yosys.v
	cp flow/txenc_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

synth: $(RESULTS)/1_synth.odb

# Floorplan: die, scan flops, macros, pins, rows, grid
$(KEYS)/floorplan.key: $(RESULTS)/1_synth.odb FORCE
	$(call key,$@,$(SYNTH_DIR)/txenc.v $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	$(FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call export_stage,2_floorplan)

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: a first placement, scan stitching, placement, repair, legalisation
$(KEYS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	$(call key,$@,$(RESULTS)/2_floorplan.def $(PLACE_SCRIPTS))

$(RESULTS)/3_place.odb: $(KEYS)/place.key
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_stage,3_place)

place: $(RESULTS)/3_place.odb

# Clock tree: the trunk, the tree below its taps, repair with the tree's latencies
$(KEYS)/cts.key: $(RESULTS)/3_place.odb FORCE
	$(call key,$@,$(RESULTS)/3_place.def $(CTS_SCRIPTS))

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(FLOW) do-4_1_cts do-4_cts
	$(call export_stage,4_cts)

cts: $(RESULTS)/4_cts.odb

# Global routing, with repair and antenna diodes
$(KEYS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	$(call key,$@,$(RESULTS)/4_cts.def $(RESULTS)/4_cts.sdc $(ROUTE_SCRIPTS))

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	$(FLOW) do-5_1_grt
	$(call export_stage,5_1_grt)

grt: $(RESULTS)/5_1_grt.odb

# Detailed routing and fill cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Final database, DEF, netlist and parasitics, and the GDS by the flow's merge
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(FLOW) do-gds

final: $(RESULTS)/6_final.odb

gds: $(RESULTS)/6_final.gds

# Equivalence of the placed netlist with the RTL
lec: $(RESULTS)/3_place.odb
	LEC_THREADS=$(THREADS) $(LEC_RUN) $(BUILD)/lec $(RESULTS)/3_place.v $(SYNTH_DIR)/stages \
	  $(SLOW_LIBS) -- $(RTL_FILES)

# Surviving mutants of sign-off's mutant check, each synthesized from its
# patch in tests/cases/mutants and compared with the unchanged RTL; the target
# fails unless every one is proved equal. MUTANT_WALL is the equivalence
# checker's time budget for each, in seconds.
MUTANTS ?= 2 10 28
MUTANT_WALL ?= 1800

.PHONY: mutant-equiv
mutant-equiv:
	@status=0; \
	for number in $(MUTANTS); do \
	  SYNTH_RUN='$(SYNTH_RUN)' LEC_RUN='$(LEC_RUN)' LEC_WALL=$(MUTANT_WALL) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS)" \
	  scripts/mutant_equiv.sh tests/cases/mutants/mutant_$$number.patch build/mutant_equiv/$$number || status=1; \
	done; \
	exit $$status

# Sign-off's early check on the placed DEF
early: $(RESULTS)/3_place.odb
	signoff run signoff/txenc.toml --early $(RESULTS)/3_place.def --out build/signoff-early -j $(THREADS)

# Floorplan and scan targets of the placed design
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	  --synth-area $(SYNTH_DIR)/area.rpt

# No flip-flop of the synthesized netlist may be reset asynchronously by the
# reset input of the other clock, and no macro input or macro clock-gate
# enable may come from a flip-flop that a reset clears between clock edges
# (RESETS_NETLIST takes another netlist)
RESETS_NETLIST ?= $(SYNTH_DIR)/txenc.v
RESETS_ARGS = --liberty $(SLOW_LIBS) --domain core_clk=core_rst_n --domain apb_clk=apb_rst_n --macro $(SRAM)

check-resets: $(RESETS_NETLIST)
	python3 scripts/check_resets.py --netlist $(RESETS_NETLIST) $(RESETS_ARGS)

# The check must fail on each bad netlist, with its own message
.PHONY: check-resets-cases
check-resets-cases:
	@mkdir -p $(BUILD)/resets_cases
	@for case in resets_bad:'apb_clk flip-flops can be reset asynchronously by core_rst_n' \
	  macro_controls_bad:'A_ADDR of 1 macros comes from 1 flip-flops reset asynchronously by core_rst_n' \
	  macro_controls_bad:'clock gate of A_CLK of 1 macros comes from 1 flip-flops'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/check_resets.py --netlist tests/cases/$$name.v $(RESETS_ARGS) \
	    > $(BUILD)/resets_cases/$$name.log 2>&1; then \
	    echo "check-resets-cases: $$name.v passed the check"; exit 1; fi; \
	  grep -q "$$message" $(BUILD)/resets_cases/$$name.log \
	    || { echo "check-resets-cases: $$name.v failed without '$$message'"; exit 1; }; \
	done
	@grep -h '^FAIL' $(BUILD)/resets_cases/*.log
	@echo "check-resets-cases: PASS: the bad netlists failed the check"

# Scan shift through every chain of the placed netlist, checked against the
# chains that the stitching logged
SCAN_NETLIST ?= $(RESULTS)/3_place.v
STITCH_LOG ?= $(LOGS)/3_1_place_gp_skip_io.log
SCAN_OUT ?= $(BUILD)/scan_sim

.PHONY: scan-sim xprop-sim
scan-sim: $(RESULTS)/3_place.odb
	python3 scripts/scan_sim.py --netlist $(SCAN_NETLIST) --stitch-log $(STITCH_LOG) \
	  --bench tb/scan_tb.sv --out $(SCAN_OUT) --sim "$(SIM_RUN)"

# No control output unknown after reset, in four states on the RTL
# (XPROP_RTL_DIR takes the same files from another folder)
XPROP_RTL_DIR ?=
XPROP_OUT ?= $(BUILD)/xprop_sim

xprop-sim:
	python3 scripts/xprop_sim.py $(if $(XPROP_RTL_DIR),--rtl-dir $(XPROP_RTL_DIR)) \
	  --bench tb/xprop_tb.sv --out $(XPROP_OUT) --sim "$(SIM_RUN)"

# Interleaver at full load over every legal block length and depth, outside CI
# and sign-off (about 40 minutes at six runs at once). ILV_SWEEP_ARGS can
# narrow it, for example to --depths 39,43, and ILV_SWEEP_RTL_DIR takes the
# RTL from another folder.
ILV_SWEEP_THREADS ?= 6
ILV_SWEEP_OUT ?= $(BUILD)/ilv_sweep
ILV_SWEEP_RTL_DIR ?=
ILV_SWEEP_ARGS ?=

.PHONY: ilv-sweep
ilv-sweep:
	python3 scripts/ilv_sweep.py --out $(ILV_SWEEP_OUT) --threads $(ILV_SWEEP_THREADS) \
	  $(if $(ILV_SWEEP_RTL_DIR),--rtl-dir $(ILV_SWEEP_RTL_DIR)) $(ILV_SWEEP_ARGS) \
	  --build "$(SIM_BUILD)" --run "$(SIM_BENCH)"

# The sweep must fail on a copy of the RTL with four-entry write queues and
# take-store slots, which misses at D = 37, I = 5
ILV_SWEEP_BAD := $(BUILD)/ilv_sweep_bad

.PHONY: ilv-sweep-cases
ilv-sweep-cases:
	rm -rf $(ILV_SWEEP_BAD)
	mkdir -p $(ILV_SWEEP_BAD)
	cp -r rtl $(ILV_SWEEP_BAD)/
	patch -d $(ILV_SWEEP_BAD) -p1 --forward --batch --no-backup-if-mismatch -s < tests/cases/ilv_queue4_bad.patch
	@if python3 scripts/ilv_sweep.py --out $(ILV_SWEEP_BAD)/sweep --threads $(ILV_SWEEP_THREADS) \
	  --rtl-dir $(ILV_SWEEP_BAD)/rtl --depths 37,39,43 --blocks 5,7,11 \
	  --build "$(SIM_BUILD)" --run "$(SIM_BENCH)" > $(ILV_SWEEP_BAD)/sweep.log 2>&1; then \
	  echo "ilv-sweep-cases: the sweep passed on the bad interleaver"; exit 1; fi
	@grep -q "^ilv-sweep: miss: D = 37, I = 5:" $(ILV_SWEEP_BAD)/sweep.log \
	  || { echo "ilv-sweep-cases: no miss at D = 37, I = 5, see $(ILV_SWEEP_BAD)/sweep.log"; exit 1; }
	@grep "^ilv-sweep: \(miss\|error\|FAIL\)" $(ILV_SWEEP_BAD)/sweep.log
	@echo "ilv-sweep-cases: PASS: the sweep failed on the bad interleaver"

# Bench at four tones a cycle, the mapper's planned width, which the RTL keeps
# as a package parameter (the layout is built at two): the sign-off bench's
# runs, the framer-pause cases and WIDE_SWEEP settings of test=pause_probe on
# copies of Rev A's RTL and of Rev B's patched RTL; pause-sweep runs the same
# settings at two tones a cycle. Each part builds its bench once in a folder of
# its own.
WIDE_SWEEP ?= 300
WIDE_SEED ?= 1
WIDE_BENCH = SIM_THREADS=$(THREADS) python3 scripts/wide_bench.py --threads $(THREADS) --sweep $(WIDE_SWEEP) \
  --seed $(WIDE_SEED) --build "$(SIM_BUILD)" --run "$(SIM_BENCH)"

.PHONY: wide-bench wide-bench-reva wide-bench-revb pause-sweep
wide-bench: wide-bench-reva wide-bench-revb pause-sweep

wide-bench-reva:
	$(WIDE_BENCH) --width 4 --bench-runs --tests framer_pause,framer_pause_lines --out $(BUILD)/wide_bench/reva

wide-bench-revb:
	$(MAKE) --no-print-directory revb-rtl REVB=$(BUILD)/wide_bench/revb_copy
	$(WIDE_BENCH) --design $(BUILD)/wide_bench/revb_copy/design.json --width 4 --bench-runs \
	  --tests framer_pause,framer_pause_lines --out $(BUILD)/wide_bench/revb

pause-sweep:
	$(WIDE_BENCH) --width 2 --out $(BUILD)/wide_bench/width2

# Cells kept for Rev B in STATUS, with their connections, in the placed design
HOOKS_DEF ?= $(RESULTS)/3_place.def

.PHONY: check-hooks
check-hooks: $(RESULTS)/3_place.odb
	python3 scripts/check_hooks.py --def $(HOOKS_DEF) --liberty $(SLOW_LIBS)

# Spare cells of the final layout against the Rev B targets
check-spares: $(REVA_RESULTS)/6_final.odb
	python3 scripts/check_spares.py --def $(REVA_RESULTS)/6_final.def --lef $(CELL_LEFS) --out $(BUILD)/spares.json

# Insertion delay and skew of core_clk on the final layout, timed on the
# parasitics that sign-off extracted at the slow corner (CLOCK_SPEF takes
# another run's). Sign-off reads the platform's copy of the cell Liberty,
# whose pin capacitances are single values where the kit's give ranges, so
# the check reads that copy too.
CLOCK_SPEF ?= build/signoff/txenc/parasitics/slow_1p08V_125C.spef
CLOCK_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

CLOCK_RESULTS ?= $(REVA_RESULTS)
CLOCK_OUT_NAME ?= clock

check-clock: $(CLOCK_RESULTS)/6_final.odb
	@test -f $(CLOCK_SPEF) || { echo "check-clock: FAIL, no parasitics at $(CLOCK_SPEF)"; exit 1; }
	@test ! $(CLOCK_RESULTS)/6_final.odb -nt $(CLOCK_SPEF) || \
	  { echo "check-clock: FAIL, $(CLOCK_SPEF) is older than the final layout"; exit 1; }
	CLOCK_DB=$(CLOCK_RESULTS)/6_final.odb CLOCK_SDC=flow/txenc_func.sdc CLOCK_LIBS="$(CLOCK_LIBS)" \
	  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT=$(BUILD)/$(CLOCK_OUT_NAME).json $(LAYOUT_RUN) scripts/clock_report.tcl

# Flow slack against sign-off's on the same endpoints of Rev A's layout:
# setup at the slow corner, hold at the fast one, with the cells that the
# routed repair added (SLACK_SIGNOFF must be a sign-off run of that layout)
SLACK_SIGNOFF ?= build/signoff/txenc
SLACK_OUT ?= $(BUILD)/slack_compare

.PHONY: slack-compare
slack-compare: $(RESULTS)/6_final.odb
	mkdir -p $(SLACK_OUT)
	SLACK_DB=$(RESULTS)/6_final.odb SLACK_SDC=$(RESULTS)/6_final.sdc SLACK_SPEF=$(RESULTS)/6_final.spef \
	  SLACK_LIBS_SLOW="$(SLOW_LIBS)" SLACK_LIBS_FAST="$(FAST_LIBS)" SLACK_OUT=$(SLACK_OUT)/flow.tsv \
	  $(LAYOUT_RUN) scripts/flow_slack.tcl
	$(REPAIR_LOG) $(LOGS)/5_2_route.log > $(SLACK_OUT)/repair.json
	python3 scripts/slack_compare.py --flow $(SLACK_OUT)/flow.tsv --repair $(SLACK_OUT)/repair.json \
	  --flow-report $(REPORTS)/6_finish.rpt --signoff $(SLACK_SIGNOFF) \
	  --netlists $(RESULTS)/5_1_grt.v $(RESULTS)/6_final.v --out $(SLACK_OUT)/compare.json

# Hand-off views of the final layout: GDS, abstract, netlist, parasitics,
# constraints by mode, a timing model per corner and the spare-cell map.
# VIEWS_RESULTS takes the final results of another build, which are only read.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_OUT ?= $(BUILD)/views
VIEWS_STITCH_LOG ?= $(subst /results/,/logs/,$(VIEWS_RESULTS))/3_1_place_gp_skip_io.log
# SPEF per corner: sign-off's extraction of the same layout
VIEWS_SPEF_DIR ?= build/signoff/txenc/parasitics
TYP_LIBS := $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
FAST_LIBS := $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

VIEWS_RUN = VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_OUT=$(VIEWS_OUT) \
  VIEWS_SPEF_slow=$(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef VIEWS_SPEF_typ=$(VIEWS_SPEF_DIR)/typ_1p20V_25C.spef \
  VIEWS_SPEF_fast=$(VIEWS_SPEF_DIR)/fast_1p32V_m40C.spef \
  VIEWS_LIBS_slow="$(SLOW_LIBS)" VIEWS_LIBS_typ="$(TYP_LIBS)" VIEWS_LIBS_fast="$(FAST_LIBS)" \
  VIEWS_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS)" \
  VIEWS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  VIEWS_SDC_func=flow/txenc_func.sdc VIEWS_SDC_shift=flow/txenc_shift.sdc \
  $(LAYOUT_RUN) flow/views.tcl

.PHONY: views-one
views-one: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_OUT)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/txenc.gds
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test $(VIEWS_SPEF_DIR)/$$corner.spef -nt $(VIEWS_RESULTS)/6_final.odb \
	    || { echo "views: no parasitics of the final layout at $(VIEWS_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	  cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_OUT)/txenc_$$corner.spef; \
	done
	VIEWS_STEP=layout $(VIEWS_RUN) > $(VIEWS_OUT)/layout.log 2>&1 || { tail -n 20 $(VIEWS_OUT)/layout.log; exit 1; }
	VIEWS_STEP=abstract $(VIEWS_RUN) > $(VIEWS_OUT)/abstract.log 2>&1 || { grep '^views' $(VIEWS_OUT)/abstract.log; exit 1; }
	grep '^views: ' $(VIEWS_OUT)/abstract.log
	for mode in func shift; do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode $(VIEWS_RUN) > $(VIEWS_OUT)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEWS_OUT)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow typ fast; do \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner $(VIEWS_RUN) > $(VIEWS_OUT)/model_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS_OUT)/model_$$corner.log; exit 1; }; \
	done
	VIEWS_STEP=arcs $(VIEWS_RUN) > $(VIEWS_OUT)/arcs.log 2>&1 || { grep '^views' $(VIEWS_OUT)/arcs.log; exit 1; }
	grep '^views: ' $(VIEWS_OUT)/arcs.log
	for mode in func shift; do \
	  VIEWS_STEP=check VIEWS_MODE=$$mode $(VIEWS_RUN) > $(VIEWS_OUT)/check_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEWS_OUT)/check_$$mode.log; exit 1; }; \
	  grep '^views: ' $(VIEWS_OUT)/check_$$mode.log; \
	done
	python3 scripts/spare_map.py --def $(VIEWS_RESULTS)/6_final.def --lef $(CELL_LEFS) \
	  --netlist $(VIEWS_OUT)/txenc.v --stitch-log $(VIEWS_STITCH_LOG) --out $(VIEWS_OUT)/txenc_spares.csv

# The abstract read-back on bad abstracts made from Rev A's: each must fail
# with its own message
ABSTRACT_CASES := $(BUILD)/abstract_cases
.PHONY: views-abstract-cases
views-abstract-cases: VIEWS_OUT = $(BUILD)/views/reva
views-abstract-cases: $(BUILD)/views/reva/txenc.lef
	mkdir -p $(ABSTRACT_CASES)
	python3 tests/cases/abstract_mutate.py $< $(ABSTRACT_CASES)
	@for case in size:'size differs from the die' dropped:'has 505 pins, the block 506 ports' \
	  moved:'is not where the block' supply:'supply pin VDD is not on TopMetal1'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if VIEWS_STEP=abstract VIEWS_LEF=$(ABSTRACT_CASES)/abstract_$$name.lef $(VIEWS_RUN) \
	    > $(ABSTRACT_CASES)/$$name.log 2>&1; then \
	    echo "views-abstract-cases: abstract_$$name.lef passed the read-back"; exit 1; fi; \
	  grep -q "$$message" $(ABSTRACT_CASES)/$$name.log \
	    || { echo "views-abstract-cases: abstract_$$name.lef failed without '$$message'"; exit 1; }; \
	  grep '^views: FAIL' $(ABSTRACT_CASES)/$$name.log; \
	done
	@echo "views-abstract-cases: PASS: 4 bad abstracts failed the read-back"

check-tools:
	@for tool in $(TOOLS) signoff python3 sha256sum; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "check-tools: no ihp-sg13g2 platform in $(FLOW_HOME)"; exit 1; }
	@test -d $(SRAM_DIR) || { echo "check-tools: no ihp-sg13g2 SRAM views in $(PDK_ROOT)"; exit 1; }

# Every step runs, and the target fails if any of them failed. The four
# parts share no file and run side by side: the sign-off checks of Rev A and
# of Rev B's patched copies, which spend most of their time compiling
# simulation models on one thread each, the flow to placement with the
# checks on it, and the bench at four tones a cycle with the pause sweep at
# both widths. Each part's output is printed once all have ended.
CI_LOGS := build/ci-logs

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	{ signoff run signoff/txenc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(THREADS) \
	  > $(CI_LOGS)/signoff-reva.log 2>&1; echo $$? > $(CI_LOGS)/signoff-reva.rc; } & \
	{ { $(MAKE) revb-rtl && signoff run signoff/txenc_revb.toml --only lock,design,bench --out build/signoff-ci-revb -j $(THREADS); } \
	  > $(CI_LOGS)/signoff-revb.log 2>&1; echo $$? > $(CI_LOGS)/signoff-revb.rc; } & \
	{ $(MAKE) -k place check-resets check-resets-cases lec early check-floorplan check-hooks scan-sim xprop-sim check-base-layers-cases \
	  > $(CI_LOGS)/flow.log 2>&1; echo $$? > $(CI_LOGS)/flow.rc; } & \
	{ $(MAKE) -k wide-bench THREADS=4 WIDE_SWEEP=200 > $(CI_LOGS)/wide-bench.log 2>&1; echo $$? > $(CI_LOGS)/wide-bench.rc; } & \
	wait; \
	status=0; \
	for part in signoff-reva signoff-revb flow wide-bench; do \
	  echo "== ci: $$part"; cat $(CI_LOGS)/$$part.log; \
	  rc=$$(cat $(CI_LOGS)/$$part.rc 2>/dev/null || echo missing); \
	  echo "== ci: $$part ended with status $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; echo "ci: PASS"

clean:
	rm -rf $(BUILD) build/signoff-early build/signoff-ci build/signoff-ci-revb build/mutant_equiv

# Rev B
include eco/revb.mk

# Rev B layout
include eco/revb_layout.mk

# Hand-off views of both revisions, each in a folder of its own
.PHONY: views views-reva views-revb
views: views-reva views-revb

views-reva: $(REVA_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-one VIEWS_RESULTS=$(REVA_RESULTS) VIEWS_OUT=$(BUILD)/views/reva \
	  VIEWS_STITCH_LOG=$(LOGS)/3_1_place_gp_skip_io.log

views-revb: $(REVB_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-one VIEWS_RESULTS=$(REVB_RESULTS) VIEWS_OUT=$(BUILD)/views/revb \
	  VIEWS_STITCH_LOG=$(LOGS)/3_1_place_gp_skip_io.log \
	  VIEWS_SPEF_DIR=build/signoff/txenc_revb/parasitics

# Every stage from the checkout to GDS for both revisions, Rev B as the
# metal-only change of Rev A, then sign-off of each revision, the project's
# own checks on both and their hand-off views; a miss of any fails the
# target. The two sign-off runs go one after the other: side by side they
# took the machine's 47 GB of memory (runs/release_1_0.rst), and both write
# runs/signoff.csv.
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff own-checks-reva own-checks-revb
signoff: gds revb-layout revb-synth
	@status=0; \
	signoff run signoff/txenc.toml --record -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/txenc_revb.toml --record -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) -k own-checks-reva || status=1; \
	$(MAKE) -k own-checks-revb || status=1; \
	$(MAKE) views views-abstract-cases || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; echo "signoff: PASS"

own-checks-reva:
	$(MAKE) -k lec lec-final check-floorplan check-spares check-clock check-hooks check-resets check-resets-cases xprop-sim \
	  scan-sim SCAN_NETLIST=$(REVA_RESULTS)/6_final.v HOOKS_DEF=$(REVA_RESULTS)/6_final.def

own-checks-revb:
	$(MAKE) -k lec-revb check-base-layers check-clock check-resets xprop-sim scan-sim \
	  CLOCK_RESULTS=$(REVB_RESULTS) CLOCK_SPEF=build/signoff/txenc_revb/parasitics/slow_1p08V_125C.spef \
	  CLOCK_OUT_NAME=clock_revb RESETS_NETLIST=$(REVB_RESULTS)/6_final.v XPROP_RTL_DIR=$(BUILD)/revb/rtl \
	  XPROP_OUT=$(BUILD)/xprop_sim_revb SCAN_NETLIST=$(REVB_RESULTS)/6_final.v SCAN_OUT=$(BUILD)/scan_sim_revb

# Release: sign-off's release run of both configurations, each with an --out
# of its own, and the kit's extra DRC rules, which whole runs leave out at
# this size, on each revision's final layout
.PHONY: release
release: gds revb-layout revb-synth
	@status=0; \
	signoff run signoff/txenc.toml --release -j $(SIGNOFF_THREADS) --out build/release/txenc || status=1; \
	signoff run signoff/txenc_revb.toml --release -j $(SIGNOFF_THREADS) --out build/release/txenc_revb || status=1; \
	signoff run signoff/txenc_drc_extra.toml --only drc -j $(SIGNOFF_THREADS) \
	  --out build/release/drc_extra_reva || status=1; \
	signoff run signoff/txenc_drc_extra.toml --only drc -j $(SIGNOFF_THREADS) -D layout=$(REVB_RESULTS) \
	  --out build/release/drc_extra_revb || status=1; \
	if [ $$status -ne 0 ]; then echo "release: FAIL"; exit 1; fi; echo "release: PASS"
