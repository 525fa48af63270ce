# ----------------------------------------------------------------------
# eco2.mk: ECO 2 sources and synthesis
# ----------------------------------------------------------------------

ECO2_DIR     := $(BUILD)/vsa_top_eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_STAMP   := $(ECO2_DIR)/stamps
ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_TREES   := rtl tb model tests

# ----------------------------------------------------------------------
# Twice-patched copy of the sources
# ----------------------------------------------------------------------

# ECO 2's patches apply on top of ECO 1's, in that order
$(ECO2_STAMP)/src: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find $(ECO2_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*')) $(ECO2_PATCHES)

$(ECO2_SRC)/applied: $(ECO2_STAMP)/src
	rm -rf $(ECO2_SRC) $(ECO2_SRC).partial
	mkdir -p $(ECO2_SRC).partial
	cp -R $(ECO2_TREES) $(ECO2_SRC).partial/
	find $(ECO2_SRC).partial -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC).partial < $$patch || exit 1; \
	done
	ls $(ECO2_PATCHES) > $(ECO2_SRC).partial/applied
	mv $(ECO2_SRC).partial $(ECO2_SRC)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))

$(ECO2_STAMP)/synth: $(ECO2_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(ECO2_RTL) flow/synth.tcl

$(ECO2_DIR)/1_synth.v: $(ECO2_STAMP)/synth
	mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	DESIGN=vsa_top STAGE_DIR=$(ECO2_DIR) RTL_FILES="$(abspath $(ECO2_RTL))" \
	  yosys -c flow/synth.tcl > $(ECO2_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/1_synth.log; exit 1; }

.PHONY: synth-eco2
synth-eco2: $(ECO2_DIR)/1_synth.v

# ----------------------------------------------------------------------
# Metal-only stage on release 1.5's routed top
# ----------------------------------------------------------------------

# Release 1.5's final top, which rebuilds the same from its commit. The
# spare stage's folder is named here, since spares.mk is read later.
ECO2_START     := $(BUILD)/vsa_top_spare
ECO2_START_MD5 := $(shell sed -n 's/^def *//p' signoff/vsa_top_spare.release)

# Nets whose new wires break the antenna ratio, each mended with a spare
# diode. The top_index decode for LINK_ERRORS runs about 250 um to the
# spare that takes it, and reached a cumulative Metal3 ratio of 231
# against 200 without the diode.
ECO2_ANTENNA_NETS := u_ahb/_0210_

ECO2_ENV := $(TOP_ENV) STAGE_DIR=$(ECO2_DIR) START_DEF=$(ECO2_START)/8_spare.def START_MD5=$(ECO2_START_MD5) \
  START_SPEF=$(ECO2_START)/8_spare.spef SHIFT_SDC=$(CURDIR)/constraints/vsa_top.shift.sdc \
  PART_LEF=$(abspath $(TOP_PART_LEF)) ANTENNA_NETS='$(ECO2_ANTENNA_NETS)' ROUTE_TOP=Metal5

$(ECO2_STAMP)/eco: $(ECO2_START)/8_spare.odb FORCE
	@scripts/stamp.sh $@ $(ECO2_START)/8_spare.odb $(ECO2_START)/8_spare.def $(ECO2_START)/8_spare.spef \
	  $(TOP_PART_LIBS) $(TOP_PART_LEF) flow/common.tcl flow/repair.tcl flow/eco/eco_lib.tcl flow/eco/eco2.tcl \
	  scripts/eco_route_def.py scripts/def_cut_pins.py scripts/def_pin_cover.py signoff/vsa_top_spare.release \
	  $(TOP_SDC) constraints/vsa_top.shift.sdc

# Edit, branch cuts and held-net route, tried again without the spares
# that a cut leaves under their tie net's wire and without the join pins
# where a temporary net collided with another net, then the final
# database with the cut, routed and appended wires. The checks run on
# the stage's own extraction, and a miss removes the database and fails
# the stage.
ECO2_CHECK_VARS := CHECKS=$(ECO2_DIR)/checks CHECK_TOP_DB=$(ECO2_DIR)/8_eco.odb \
  TOP_SPEF_SLOW=$(ECO2_DIR)/8_eco_slow.spef TOP_SPEF_TYP=$(ECO2_DIR)/8_eco_typ.spef \
  TOP_SPEF_FAST=$(ECO2_DIR)/8_eco_fast.spef
ECO2_STAGE_CHECKS := check-clock-tree check-clock-slew flat-timing port-slack check-scan-shift

$(ECO2_DIR)/8_eco.odb: $(ECO2_STAMP)/eco
	rm -f $@ $(ECO2_DIR)/8_eco.def $(ECO2_DIR)/8_eco_routed.def
	mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	: > $(ECO2_DIR)/8_eco_avoid.txt
	: > $(ECO2_DIR)/8_eco_crowded.txt
	for try in 1 2 3 4 5 6 7 8; do \
	  $(ECO2_ENV) PHASE=edit IN_DB=$(ECO2_START)/8_spare.odb REPORT=$(ECO2_DIR)/reports/8_eco.rpt \
	    AVOID_FILE=$(ECO2_DIR)/8_eco_avoid.txt CROWDED_FILE=$(ECO2_DIR)/8_eco_crowded.txt \
	    $(OPENROAD) flow/eco/eco2.tcl > $(ECO2_DIR)/logs/8_eco_edit.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/logs/8_eco_edit.log; exit 1; }; \
	  python3 scripts/def_cut_pins.py $(ECO1_KIT_LEF) $(ECO2_DIR)/8_eco_scratch.def $(ECO2_DIR)/8_eco_cut_pins.txt \
	    $(ECO2_DIR)/8_eco_cut.def $(ECO2_DIR)/8_eco_covered.txt > $(ECO2_DIR)/reports/8_eco_cuts.txt || exit 1; \
	  if [ -s $(ECO2_DIR)/8_eco_covered.txt ]; then \
	    if grep -v '^spare_' $(ECO2_DIR)/8_eco_covered.txt; then echo "cut pins above stay covered"; exit 1; fi; \
	    sed "s/^/try $$try, pin covered: /" $(ECO2_DIR)/8_eco_covered.txt; \
	    cat $(ECO2_DIR)/8_eco_covered.txt >> $(ECO2_DIR)/8_eco_avoid.txt; \
	    continue; \
	  fi; \
	  python3 scripts/eco_route_def.py $(ECO1_KIT_LEF) $(ECO2_DIR)/8_eco_cut.def $(ECO2_DIR)/8_eco_route_nets.txt \
	    $(ECO2_DIR)/8_eco_held_only.def || exit 1; \
	  python3 scripts/def_pin_cover.py $(ECO2_DIR)/8_eco_held_only.def $(ECO2_DIR)/8_eco_covers.txt \
	    Metal2 spare_pin_covers $(ECO2_DIR)/8_eco_held.def || exit 1; \
	  $(ECO2_ENV) PHASE=route IN_DEF=$(ECO2_DIR)/8_eco_held.def OUT_DEF=$(ECO2_DIR)/8_eco_routed.def \
	    ROUTE_NETS=$(ECO2_DIR)/8_eco_route_nets.txt ATTACH_FILE=$(ECO2_DIR)/8_eco_attach.txt \
	    FAILED_JOINS=$(ECO2_DIR)/8_eco_failed_joins.txt COVER_NET=spare_pin_covers \
	    MARKERS=$(ECO2_DIR)/reports/8_eco_route_drc.rpt \
	    $(OPENROAD) flow/eco/eco2.tcl > $(ECO2_DIR)/logs/8_eco_route.log 2>&1 && break; \
	  grep -h 'route markers' $(ECO2_DIR)/logs/8_eco_route.log; \
	  [ -s $(ECO2_DIR)/8_eco_failed_joins.txt ] || { tail -20 $(ECO2_DIR)/logs/8_eco_route.log; exit 1; }; \
	  sed "s/^/try $$try, join crowded: /" $(ECO2_DIR)/8_eco_failed_joins.txt; \
	  cat $(ECO2_DIR)/8_eco_failed_joins.txt >> $(ECO2_DIR)/8_eco_crowded.txt; \
	done
	test -f $(ECO2_DIR)/8_eco_routed.def
	$(ECO2_ENV) PHASE=final IN_DB=$(ECO2_DIR)/8_eco_edit.odb CUT_DEF=$(ECO2_DIR)/8_eco_cut.def \
	  ROUTED_DEF=$(ECO2_DIR)/8_eco_routed.def REPORT=$(ECO2_DIR)/reports/8_eco.rpt \
	  $(OPENROAD) flow/eco/eco2.tcl > $(ECO2_DIR)/logs/8_eco_final.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/8_eco_final.log; rm -f $@ $(ECO2_DIR)/8_eco.def; exit 1; }
	grep -h 'route markers' $(ECO2_DIR)/logs/8_eco_route.log
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) $(ECO2_STAGE_CHECKS) > $(ECO2_DIR)/logs/8_eco_checks.log 2>&1 \
	  || { grep -h '^FAIL' $(ECO2_DIR)/checks/*/*.txt $(ECO2_DIR)/checks/*.txt 2>/dev/null; \
	       tail -20 $(ECO2_DIR)/logs/8_eco_checks.log; rm -f $@; exit 1; }
	grep -h '^\(PASS\|FAIL\|flat timing\|scan shift\)' $(ECO2_DIR)/logs/8_eco_checks.log

$(ECO2_DIR)/8_eco.def $(ECO2_DIR)/8_eco.v $(ECO2_DIR)/8_eco.spef $(ECO2_DIR)/8_eco_spares_used.txt: $(ECO2_DIR)/8_eco.odb

$(ECO2_STAMP)/gds: $(ECO2_DIR)/8_eco.odb FORCE
	@test -f $(PART_GDS) || { echo "$(PART_GDS) is missing: route the partition first"; exit 1; }
	@scripts/stamp.sh $@ $(ECO2_DIR)/8_eco.def $(PART_GDS) $(TOP_GDS_IN) $(TOP_LEF_IN) scripts/gds_top.py

$(ECO2_DIR)/8_eco.gds: $(ECO2_STAMP)/gds
	$(PYTHON_EXE) scripts/gds_top.py --def $(ECO2_DIR)/8_eco.def --top vsa_top \
	  --tech $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.lyt --map $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.map \
	  $(addprefix --lef ,$(TOP_LEF_IN)) $(addprefix --gds ,$(PART_GDS) $(TOP_GDS_IN)) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --out $@ > $(ECO2_DIR)/logs/8_gds.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/8_gds.log; exit 1; }

.PHONY: eco2 gds-eco2
eco2:     $(ECO2_DIR)/8_eco.odb
gds-eco2: $(ECO2_DIR)/8_eco.gds

# ----------------------------------------------------------------------
# Mask check
# ----------------------------------------------------------------------

# Masks that ECO 2 changes: the cuts and the new connections on Metal2 to
# Metal5, their vias, and Metal1 where a via's landing reaches past a
# pin. Every other layer of the top GDS must stay.
ECO2_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
ECO2_XOR   := $(PYTHON_EXE) scripts/check_gds_xor.py --top vsa_top \
  --layers $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.lyp --masks $(ECO2_MASKS)

check-gds-xor: $(ECO2_DIR)/8_eco.gds
	mkdir -p $(ECO2_DIR)/gds_xor
	$(ECO2_XOR) --before $(ECO2_START)/8_spare.gds --after $(ECO2_DIR)/8_eco.gds \
	  --report $(ECO2_DIR)/gds_xor/result.txt

# Release 1.4's top against release 1.5's, whose base layers differ
check-gds-xor-bad:
	mkdir -p $(ECO2_DIR)/gds_xor_bad
	! $(ECO2_XOR) --before $(ECO1_DIR)/8_eco.gds --after $(ECO2_START)/8_spare.gds \
	  --report $(ECO2_DIR)/gds_xor_bad/result.txt
	grep -q '^FAIL  Activ' $(ECO2_DIR)/gds_xor_bad/result.txt

.PHONY: check-gds-xor check-gds-xor-bad
