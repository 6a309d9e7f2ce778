# Kept for reference and outside the build. It runs at commit 4e6bb71 (release 1.2).
# Rev A's final layout: the chunk-grant fix of release 1.1 (design review,
# finding 24) grafted into the routed database of the base layout, which the
# flow builds from release 1.0's RTL in RESULTS. The graft keeps that placement
# and routing; it adds the grant registers' new fan-in cone, removes the old
# one and routes the changed nets. Included by the Makefile after
# eco/revb_layout.mk; REVA_FLOW_WORK and REVA_RESULTS are set in the Makefile.

REVA_REPORTS := $(REVA_FLOW_WORK)/reports/ihp-sg13g2/txenc/reva
REVA_LOGS := $(REVA_FLOW_WORK)/logs/ihp-sg13g2/txenc/reva
REVA_CONE_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# The graft's detailed routing and repair were judged at six threads, and a
# run repeats exactly only at the same count, so the stage keeps it whatever
# THREADS is.
GRAFT_THREADS := 6

REVA_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(REVA_FLOW_WORK) FLOW_VARIANT=reva NUM_CORES=$(GRAFT_THREADS) $(ORFS_TOOLS)

.PHONY: reva-cone reva-graft lec-base-fails graft-cone-cases reva-overflow

# Cones of the grant registers in both synthesized netlists, checked to be
# the only difference, and the graft's cells, nets and leaves on the layout
reva-cone: $(REVA_RESULTS)/graft_cone.tcl

$(REVA_RESULTS)/graft_cone.tcl: $(BASE_SYNTH)/txenc.v $(SYNTH_DIR)/txenc.v $(RESULTS)/6_final.odb eco/reva_cone.py
	mkdir -p $(REVA_RESULTS) $(REVA_REPORTS)
	python3 eco/reva_cone.py --old $(BASE_SYNTH)/txenc.v --new $(SYNTH_DIR)/txenc.v --layout $(RESULTS)/6_final.v \
	  --liberty $(REVA_CONE_LIBS) --tcl $@ --report $(REVA_REPORTS)/cones.json

# The graft on the base layout's final database, run again only when the content
# of its inputs changed
$(KEYS)/reva_graft.key: $(RESULTS)/6_final.odb $(REVA_RESULTS)/graft_cone.tcl FORCE
	$(call key,$@,$(RESULTS)/6_final.def $(RESULTS)/6_final.sdc $(REVA_RESULTS)/graft_cone.tcl \
	  eco/reva_graft.tcl eco/eco_procs.tcl eco/reva_grant.mk tools/eco_route.tcl tools/routed_repair.tcl flow/back_end.mk)

$(REVA_RESULTS)/6_1_fill.odb: $(KEYS)/reva_graft.key
	mkdir -p $(REVA_RESULTS) $(REVA_REPORTS) $(REVA_LOGS)
	rm -f $(REVA_RESULTS)/6_1_fill-failed.odb
	cp $(RESULTS)/6_final.sdc $(REVA_RESULTS)/6_1_fill.sdc
	GRAFT_BASE_DB=$(abspath $(RESULTS))/6_final.odb GRAFT_BASE_SDC=$(abspath $(RESULTS))/6_final.sdc \
	GRAFT_CONE_TCL=$(abspath $(REVA_RESULTS))/graft_cone.tcl GRAFT_OUT=$(abspath $(REVA_RESULTS))/6_1_fill.odb \
	GRAFT_TIMING=$(abspath $(REVA_REPORTS))/graft_timing.csv GRAFT_CELLS=$(abspath $(REVA_REPORTS))/graft_cells.csv \
	$(REVA_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/reva_graft.tcl RUN_LOG_NAME_STEM=6_0_graft > /dev/null \
	  || { grep '^reva_graft: ' $(REVA_LOGS)/6_0_graft.log; tail -n 5 $(REVA_LOGS)/6_0_graft.log; exit 1; }
	grep '^reva_graft: ' $(REVA_LOGS)/6_0_graft.log

reva-graft: $(REVA_RESULTS)/6_1_fill.odb

# Final database, DEF, netlist and parasitics, written as the base layout's were
$(REVA_RESULTS)/6_final.odb: $(REVA_RESULTS)/6_1_fill.odb
	cp $(REVA_RESULTS)/6_1_fill.sdc $(REVA_RESULTS)/6_final.sdc
	$(REVA_FLOW) do-6_report

# GDS by the flow's merge, with the base layout's fill
$(REVA_RESULTS)/6_final.gds: $(REVA_RESULTS)/6_final.odb
	$(REVA_FLOW) do-gds

# The final equivalence check (lec-final) must fail against release 1.0's
# RTL, which lacks the fix
lec-base-fails: $(REVA_RESULTS)/6_final.odb $(BASE_RTL)/rtl/txenc_bitx.sv
	@if LEC_THREADS=$(THREADS) $(LEC_RUN) $(BUILD)/lec_base_fails $(REVA_RESULTS)/6_final.v $(BASE_SYNTH)/stages \
	  $(SLOW_LIBS) -- $(BASE_RTL_FILES) > $(BUILD)/lec_base_fails.log 2>&1; then \
	  echo "lec-base-fails: Rev A's final netlist passed against release 1.0's RTL"; exit 1; fi
	@grep '^equivalence: FAIL' $(BUILD)/lec_base_fails.log
	@echo "lec-base-fails: PASS: the check failed against release 1.0's RTL"

# The cone comparison must fail on release 1.0's RTL with the fix and a
# second change outside the grant cones (tests/cases/reva_grant_extra.patch)
GRAFT_BAD := $(BUILD)/graft_bad

graft-cone-cases: $(RESULTS)/6_final.odb $(BASE_SYNTH)/txenc.v $(BASE_RTL)/rtl/txenc_bitx.sv
	rm -rf $(GRAFT_BAD)
	mkdir -p $(GRAFT_BAD)
	cp -r $(BASE_RTL)/rtl $(GRAFT_BAD)/
	patch -d $(GRAFT_BAD) -p1 --forward --batch --no-backup-if-mismatch -s < tests/cases/reva_grant_extra.patch
	$(call synthesize,$(GRAFT_BAD)/synth,$(addprefix $(GRAFT_BAD)/,$(RTL_FILES)))
	@if python3 eco/reva_cone.py --old $(BASE_SYNTH)/txenc.v --new $(GRAFT_BAD)/synth/txenc.v --layout $(RESULTS)/6_final.v \
	  --liberty $(REVA_CONE_LIBS) --tcl $(GRAFT_BAD)/graft_cone.tcl --report $(GRAFT_BAD)/cones.json > $(GRAFT_BAD)/cone.log 2>&1; then \
	  echo "graft-cone-cases: the comparison passed on the bad copy"; exit 1; fi
	@cat $(GRAFT_BAD)/cone.log
	@grep -q 'differ: .*u_bitx.transit_valid' $(GRAFT_BAD)/cone.log \
	  || { echo "graft-cone-cases: transit_valid is not among the differing endpoints"; exit 1; }
	@echo "graft-cone-cases: PASS: the comparison failed on the bad copy"

# Global-route overflow of the base layout and of Rev A's, each routed
# afresh with the flow's settings
reva-overflow: $(REVA_RESULTS)/6_final.odb
	for name in base reva; do \
	  database=$(abspath $(RESULTS))/6_final.odb; \
	  [ $$name = base ] || database=$(abspath $(REVA_RESULTS))/6_final.odb; \
	  OVERFLOW_DB=$$database OVERFLOW_REPORT=$(abspath $(REVA_REPORTS))/overflow_$$name.rpt \
	  $(REVA_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/reva_overflow.tcl RUN_LOG_NAME_STEM=overflow_$$name > /dev/null || exit 1; \
	  grep 'GRT-9010\|GRT-9011\|^reva_overflow' $(REVA_LOGS)/overflow_$$name.log; \
	done
