# Chunk-grant fix of release 1.0 as a trial ECO on Rev A's routed database:
# the patched RTL, its synthesis, the graft of the grant registers' new fan-in
# cone, its final database and the equivalence check of the grafted netlist.
# Included by the Makefile after eco/revb_layout.mk. It is not part of gds,
# signoff or ci.

FIX_DIR := $(BUILD)/fix_rtl
FIX_SYNTH := $(BUILD)/fix_synth
FIX_PATCH := eco/reva_grant.patch

# Patched copy of rtl/
.PHONY: reva-fix-rtl reva-fix-synth
reva-fix-rtl: $(FIX_DIR)/rtl/txenc_bitx.sv

$(FIX_DIR)/rtl/txenc_bitx.sv: $(wildcard rtl/*.sv) $(FIX_PATCH)
	rm -rf $(FIX_DIR)
	mkdir -p $(FIX_DIR)
	cp -r rtl $(FIX_DIR)/
	patch -d $(FIX_DIR) -p1 --forward --batch --no-backup-if-mismatch -s < $(FIX_PATCH)

# Synthesis of the copy, with the settings of the synth target
reva-fix-synth: $(FIX_SYNTH)/txenc.v

$(FIX_SYNTH)/txenc.v: $(FIX_DIR)/rtl/txenc_bitx.sv flow/txenc_func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(FIX_SYNTH)
	SYNTH_OUT=$(FIX_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP=txenc \
	SYNTH_FILES="$(addprefix $(FIX_DIR)/,$(RTL_FILES))" SYNTH_SDC=flow/txenc_func.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	$(SYNTH_RUN) > $(FIX_SYNTH)/synth.log 2>&1 || { tail -n 30 $(FIX_SYNTH)/synth.log; exit 1; }

# Cones of the grant registers in both netlists, and the graft data
FIX_FLOW_WORK := $(BUILD)/flow_fix
FIX_RESULTS := $(FIX_FLOW_WORK)/results/ihp-sg13g2/txenc/fix
FIX_REPORTS := $(FIX_FLOW_WORK)/reports/ihp-sg13g2/txenc/fix
FIX_LOGS := $(FIX_FLOW_WORK)/logs/ihp-sg13g2/txenc/fix
FIX_LIBS := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

FIX_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FIX_FLOW_WORK) FLOW_VARIANT=fix NUM_CORES=$(THREADS) $(ORFS_TOOLS)

.PHONY: reva-fix-cone reva-fix-eco reva-fix-lec reva-fix-revb

reva-fix-cone: $(FIX_RESULTS)/graft_cone.tcl

$(FIX_RESULTS)/graft_cone.tcl: $(FIX_SYNTH)/txenc.v $(SYNTH_DIR)/txenc.v eco/reva_cone.py
	@test -f $(RESULTS)/6_final.v || { echo "reva-fix: no Rev A layout in $(RESULTS), run make gds first"; exit 1; }
	mkdir -p $(FIX_RESULTS) $(FIX_REPORTS)
	python3 eco/reva_cone.py --old $(SYNTH_DIR)/txenc.v --new $(FIX_SYNTH)/txenc.v --layout $(RESULTS)/6_final.v \
	  --liberty $(FIX_LIBS) --tcl $@ --report $(FIX_REPORTS)/cones.json

# The graft on Rev A's final database, which must exist (make gds). It is
# read by its checksum, so that this target never rebuilds Rev A.
$(KEYS)/reva_fix.key: FORCE
	@test -f $(RESULTS)/6_final.odb || { echo "reva-fix: no Rev A layout in $(RESULTS), run make gds first"; exit 1; }
	$(call key,$@,$(RESULTS)/6_final.def $(RESULTS)/6_final.sdc $(FIX_RESULTS)/graft_cone.tcl eco/reva_graft.tcl eco/eco_procs.tcl eco/reva_fix.mk tools/eco_route.tcl)

$(FIX_RESULTS)/6_1_fill.odb: $(FIX_RESULTS)/graft_cone.tcl $(KEYS)/reva_fix.key
	mkdir -p $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS)
	rm -f $(FIX_RESULTS)/6_1_fill-failed.odb
	cp $(RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	GRAFT_BASE_DB=$(abspath $(RESULTS))/6_final.odb GRAFT_BASE_SDC=$(abspath $(RESULTS))/6_final.sdc \
	GRAFT_CONE_TCL=$(abspath $(FIX_RESULTS))/graft_cone.tcl GRAFT_OUT=$(abspath $(FIX_RESULTS))/6_1_fill.odb \
	GRAFT_TIMING=$(abspath $(FIX_REPORTS))/graft_timing.csv GRAFT_CELLS=$(abspath $(FIX_REPORTS))/graft_cells.csv \
	$(FIX_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/reva_graft.tcl RUN_LOG_NAME_STEM=6_0_graft > /dev/null \
	  || { grep '^reva_graft: ' $(FIX_LOGS)/6_0_graft.log; tail -n 5 $(FIX_LOGS)/6_0_graft.log; exit 1; }
	grep '^reva_graft: ' $(FIX_LOGS)/6_0_graft.log

# Final database, DEF, netlist and parasitics, written as Rev A's are
$(FIX_RESULTS)/6_final.odb: $(FIX_RESULTS)/6_1_fill.odb
	cp $(FIX_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/6_final.sdc
	$(FIX_FLOW) do-6_report

reva-fix-eco: $(FIX_RESULTS)/6_final.odb

# Grafted netlist against the fixed RTL; Rev A's synthesis stages guide the
# search, since all but the cone is Rev A's netlist
reva-fix-lec: $(FIX_RESULTS)/6_final.odb
	LEC_THREADS=$(THREADS) $(LEC_RUN) $(BUILD)/lec_fix $(FIX_RESULTS)/6_final.v $(SYNTH_DIR)/stages \
	  $(SLOW_LIBS) -- $(addprefix $(FIX_DIR)/,$(RTL_FILES))

# Rev B's change by its own rule, on the grafted database
# The sub-make takes the grafted results as RESULTS, so make warns that two
# recipes write their final database; -o keeps both from running.
FIX_REVB_WORK := $(BUILD)/flow_fix_revb

reva-fix-revb: $(FIX_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -o $(FIX_RESULTS)/6_final.odb RESULTS=$(FIX_RESULTS) \
	  REVB_FLOW_WORK=$(FIX_REVB_WORK) KEYS=$(BUILD)/keys_fix_revb \
	  $(FIX_REVB_WORK)/results/ihp-sg13g2/txenc/revb/6_1_fill.odb

# Global-route overflow of Rev A and of the graft, each routed afresh
.PHONY: reva-fix-overflow
reva-fix-overflow: $(FIX_RESULTS)/6_final.odb
	for name in base fix; do \
	  database=$(abspath $(FLOW_WORK))/results/ihp-sg13g2/txenc/base/6_final.odb; \
	  [ $$name = base ] || database=$(abspath $(FIX_RESULTS))/6_final.odb; \
	  OVERFLOW_DB=$$database OVERFLOW_REPORT=$(abspath $(FIX_REPORTS))/overflow_$$name.rpt \
	  $(FIX_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/reva_overflow.tcl RUN_LOG_NAME_STEM=overflow_$$name > /dev/null || exit 1; \
	  grep 'GRT-9010\|GRT-9011\|^reva_overflow' $(FIX_LOGS)/overflow_$$name.log; \
	done

# The same check must fail against release 1.0's RTL, which lacks the fix
.PHONY: reva-fix-lec-cases
reva-fix-lec-cases: $(FIX_RESULTS)/6_final.odb
	@if LEC_THREADS=$(THREADS) $(LEC_RUN) $(BUILD)/lec_fix_bad $(FIX_RESULTS)/6_final.v $(SYNTH_DIR)/stages \
	  $(SLOW_LIBS) -- $(RTL_FILES) > $(BUILD)/lec_fix_bad.log 2>&1; then \
	  echo "reva-fix-lec-cases: the grafted netlist passed against release 1.0's RTL"; exit 1; fi
	@grep '^equivalence: FAIL' $(BUILD)/lec_fix_bad.log
	@echo "reva-fix-lec-cases: PASS: the check failed against release 1.0's RTL"

# The cone comparison must fail on a fixed copy with a second change outside
# the grant cones (tests/cases/reva_grant_extra.patch)
FIX_BAD := $(BUILD)/fix_bad

.PHONY: reva-fix-cone-cases
reva-fix-cone-cases:
	rm -rf $(FIX_BAD)
	mkdir -p $(FIX_BAD)/synth
	cp -r rtl $(FIX_BAD)/
	patch -d $(FIX_BAD) -p1 --forward --batch --no-backup-if-mismatch -s < tests/cases/reva_grant_extra.patch
	SYNTH_OUT=$(FIX_BAD)/synth SYNTH_THREADS=$(THREADS) SYNTH_TOP=txenc \
	SYNTH_FILES="$(addprefix $(FIX_BAD)/,$(RTL_FILES))" SYNTH_SDC=flow/txenc_func.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	$(SYNTH_RUN) > $(FIX_BAD)/synth/synth.log 2>&1 || { tail -n 30 $(FIX_BAD)/synth/synth.log; exit 1; }
	@if python3 eco/reva_cone.py --old $(SYNTH_DIR)/txenc.v --new $(FIX_BAD)/synth/txenc.v --layout $(RESULTS)/6_final.v \
	  --liberty $(FIX_LIBS) --tcl $(FIX_BAD)/graft_cone.tcl --report $(FIX_BAD)/cones.json > $(FIX_BAD)/cone.log 2>&1; then \
	  echo "reva-fix-cone-cases: the comparison passed on the bad copy"; exit 1; fi
	@cat $(FIX_BAD)/cone.log
	@grep -q 'differ: .*u_bitx.transit_valid' $(FIX_BAD)/cone.log \
	  || { echo "reva-fix-cone-cases: transit_valid is not among the differing endpoints"; exit 1; }
	@echo "reva-fix-cone-cases: PASS: the comparison failed on the bad copy"
