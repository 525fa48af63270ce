# ----------------------------------------------------------------------
# eco.mk: ECO 1 on release 1.3's routed top
# ----------------------------------------------------------------------

ECO1_DIR     := $(BUILD)/vsa_top_eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_STAMP   := $(ECO1_DIR)/stamps
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_TREES   := rtl tb model tests

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# The released sources stay as they are. The copy is made under another
# name and renamed once every patch has applied.
$(ECO1_STAMP)/src: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find $(ECO1_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*')) $(ECO1_PATCHES)

$(ECO1_SRC)/applied: $(ECO1_STAMP)/src
	rm -rf $(ECO1_SRC) $(ECO1_SRC).partial
	mkdir -p $(ECO1_SRC).partial
	cp -R $(ECO1_TREES) $(ECO1_SRC).partial/
	find $(ECO1_SRC).partial -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO1_SRC).partial < $$patch || exit 1; \
	done
	ls $(ECO1_PATCHES) > $(ECO1_SRC).partial/applied
	mv $(ECO1_SRC).partial $(ECO1_SRC)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))

$(ECO1_STAMP)/synth: $(ECO1_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(ECO1_RTL) flow/synth.tcl

$(ECO1_DIR)/1_synth.v: $(ECO1_STAMP)/synth
	mkdir -p $(ECO1_DIR)/reports $(ECO1_DIR)/logs
	DESIGN=vsa_top STAGE_DIR=$(ECO1_DIR) RTL_FILES="$(abspath $(ECO1_RTL))" \
	  yosys -c flow/synth.tcl > $(ECO1_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/1_synth.log; exit 1; }

# ----------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------

# Registers whose next state the patch changes, and the size of a
# literal copy of their cones, from both synthesized netlists
$(ECO1_DIR)/reports/8_eco_cones.txt: $(ECO1_DIR)/1_synth.v $(TOP_DIR)/1_synth.v scripts/eco_cones.py flow/eco/flatten.tcl
	mkdir -p $(ECO1_DIR)/reports
	for level in released:$(TOP_DIR) patched:$(ECO1_DIR); do \
	  NETLIST=$${level#*:}/1_synth.v JSON=$(ECO1_DIR)/$${level%%:*}.json PART_LIB=$(PART)/views/vsa_part_slow.lib \
	    yosys -q -c flow/eco/flatten.tcl > $(ECO1_DIR)/logs/flatten_$${level%%:*}.log 2>&1 \
	    || { tail -5 $(ECO1_DIR)/logs/flatten_$${level%%:*}.log; exit 1; }; \
	done
	python3 scripts/eco_cones.py $(ECO1_DIR)/released.json $(ECO1_DIR)/patched.json > $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# Release 1.3's final top, which rebuilds the same from its commit
ECO1_START_MD5 := $(shell sed -n 's/^def *//p' signoff/vsa_top.release)
ECO1_KIT_LEF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Partition inputs whose gates the strict antenna deck finds over 220
ECO1_ANTENNA_NETS := bc_data\[72\] bc_valid\[0\]

ECO1_ENV := $(TOP_ENV) STAGE_DIR=$(ECO1_DIR) START_DEF=$(TOP_DIR)/7_final.def START_MD5=$(ECO1_START_MD5) \
  START_SPEF=$(TOP_DIR)/7_final.spef ANTENNA_NETS='$(ECO1_ANTENNA_NETS)' PART_LEF=$(abspath $(TOP_PART_LEF))

$(ECO1_STAMP)/eco: $(TOP_DIR)/7_final.odb $(ECO1_DIR)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/7_final.odb $(TOP_DIR)/7_final.def $(TOP_DIR)/7_final.spef $(ECO1_DIR)/1_synth.v \
	  $(TOP_PART_LIBS) $(TOP_PART_LEF) flow/common.tcl flow/repair.tcl flow/eco/eco1.tcl flow/eco/antenna_fix.tcl \
	  flow/eco/route.tcl scripts/eco_route_def.py $(TOP_SDC)

# Edit, held-net route, then the final database with the routed wires,
# and its checks.
# The checks run on the ECO's own extraction, and a miss removes the
# database and fails the stage.
ECO1_CHECK_VARS := CHECKS=$(ECO1_DIR)/checks CHECK_TOP_DB=$(ECO1_DIR)/8_eco.odb \
  TOP_SPEF_SLOW=$(ECO1_DIR)/8_eco_slow.spef TOP_SPEF_TYP=$(ECO1_DIR)/8_eco_typ.spef TOP_SPEF_FAST=$(ECO1_DIR)/8_eco_fast.spef

$(ECO1_DIR)/8_eco.odb: $(ECO1_STAMP)/eco $(ECO1_DIR)/reports/8_eco_cones.txt
	rm -f $@ $(ECO1_DIR)/8_eco.def
	$(ECO1_ENV) PHASE=edit IN_DB=$(TOP_DIR)/7_final.odb REPORT=$(ECO1_DIR)/reports/8_eco.rpt \
	  $(OPENROAD) flow/eco/eco1.tcl > $(ECO1_DIR)/logs/8_eco_edit.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/8_eco_edit.log; exit 1; }
	python3 scripts/eco_route_def.py $(ECO1_KIT_LEF) $(ECO1_DIR)/8_eco_edit.def $(ECO1_DIR)/8_eco_nets.txt \
	  $(ECO1_DIR)/8_eco_held.def
	$(ECO1_ENV) MODE=route IN_DEF=$(ECO1_DIR)/8_eco_held.def OUT_DEF=$(ECO1_DIR)/8_eco_routed.def \
	  $(OPENROAD) flow/eco/route.tcl > $(ECO1_DIR)/logs/8_eco_route.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/8_eco_route.log; exit 1; }
	$(ECO1_ENV) PHASE=final IN_DB=$(ECO1_DIR)/8_eco_edit.odb ROUTED_DEF=$(ECO1_DIR)/8_eco_routed.def \
	  REPORT=$(ECO1_DIR)/reports/8_eco.rpt \
	  $(OPENROAD) flow/eco/eco1.tcl > $(ECO1_DIR)/logs/8_eco_final.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/8_eco_final.log; rm -f $@; exit 1; }
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) check-clock-tree check-clock-slew flat-timing port-slack \
	  > $(ECO1_DIR)/logs/8_eco_checks.log 2>&1 \
	  || { grep -h '^FAIL' $(ECO1_DIR)/checks/*/*.txt $(ECO1_DIR)/checks/*.txt 2>/dev/null; tail -20 $(ECO1_DIR)/logs/8_eco_checks.log; rm -f $@; exit 1; }
	grep -h '^\(PASS\|FAIL\|flat timing\)' $(ECO1_DIR)/logs/8_eco_checks.log

$(ECO1_DIR)/8_eco.def $(ECO1_DIR)/8_eco.v $(ECO1_DIR)/8_eco.spef: $(ECO1_DIR)/8_eco.odb

$(ECO1_STAMP)/gds: $(ECO1_DIR)/8_eco.odb FORCE
	@test -f $(PART_GDS) || { echo "$(PART_GDS) is missing: route the partition first"; exit 1; }
	@scripts/stamp.sh $@ $(ECO1_DIR)/8_eco.def $(PART_GDS) $(TOP_GDS_IN) $(TOP_LEF_IN) scripts/gds_top.py

$(ECO1_DIR)/8_eco.gds: $(ECO1_STAMP)/gds
	$(PYTHON_EXE) scripts/gds_top.py --def $(ECO1_DIR)/8_eco.def --top vsa_top \
	  --tech $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.lyt --map $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.map \
	  $(addprefix --lef ,$(TOP_LEF_IN)) $(addprefix --gds ,$(PART_GDS) $(TOP_GDS_IN)) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --out $@ > $(ECO1_DIR)/logs/8_gds.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/8_gds.log; exit 1; }

.PHONY: synth-eco1 eco1 gds-eco1
synth-eco1: $(ECO1_DIR)/1_synth.v
eco1:       $(ECO1_DIR)/8_eco.odb
gds-eco1:   $(ECO1_DIR)/8_eco.gds
