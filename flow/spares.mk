# ----------------------------------------------------------------------
# spares.mk: spare cell clusters on a routed top
# ----------------------------------------------------------------------

SPARE_DIR   := $(BUILD)/vsa_top_spare
SPARE_STAMP := $(SPARE_DIR)/stamps

# The routed top that the stage starts from, ECO 1's unless a level names
# another, and the release file that holds the MD5 of its DEF, which
# rebuilds the same from its commit. A level whose top is built in the
# same run names no release file.
SPARE_FROM      ?= $(ECO1_DIR)/8_eco
SPARE_RELEASE   ?= signoff/vsa_top_eco1.release
SPARE_START_MD5 := $(if $(SPARE_RELEASE),$(shell sed -n 's/^def *//p' $(SPARE_RELEASE) 2>/dev/null),same_run)

SPARE_ENV := $(TOP_ENV) STAGE_DIR=$(SPARE_DIR) SCRIPTS_DIR=$(CURDIR)/scripts \
  START_DEF=$(SPARE_FROM).def START_MD5=$(SPARE_START_MD5) PART_LEF=$(abspath $(TOP_PART_LEF))

$(SPARE_STAMP)/spares: $(SPARE_FROM).odb FORCE
	@scripts/stamp.sh $@ $(SPARE_FROM).odb $(SPARE_FROM).def $(TOP_PART_LIBS) $(TOP_PART_LEF) \
	  flow/common.tcl flow/repair.tcl flow/eco/eco_lib.tcl flow/eco/spares.tcl flow/eco/held_route.tcl scripts/eco_route_def.py \
	  scripts/def_pin_cover.py scripts/spare_clusters.py $(SPARE_RELEASE) $(TOP_SDC)

# Edit, then the tie nets in rounds, one tie net of each cluster a round:
# route with every other net held and the other pins covered, and copy
# the wires into the database. The last round extracts, and the checks
# run on the stage's own extraction. A miss removes the database and
# fails the stage.
SPARE_CHECK_VARS := CHECKS=$(SPARE_DIR)/checks CHECK_TOP_DB=$(SPARE_DIR)/8_spare.odb \
  TOP_SPEF_SLOW=$(SPARE_DIR)/8_spare_slow.spef TOP_SPEF_TYP=$(SPARE_DIR)/8_spare_typ.spef \
  TOP_SPEF_FAST=$(SPARE_DIR)/8_spare_fast.spef
SPARE_STAGE_CHECKS := check-clock-tree check-clock-slew flat-timing port-slack check-spares

$(SPARE_DIR)/8_spare.odb: $(SPARE_STAMP)/spares
	rm -f $@ $(SPARE_DIR)/8_spare.def
	mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	$(SPARE_ENV) PHASE=edit IN_DB=$(SPARE_FROM).odb REPORT=$(SPARE_DIR)/reports/8_spare.rpt \
	  $(OPENROAD) flow/eco/spares.tcl > $(SPARE_DIR)/logs/8_spare_edit.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/logs/8_spare_edit.log; exit 1; }
	rounds=$$(cat $(SPARE_DIR)/8_spare_rounds.txt); last=$$(tail -1 $(SPARE_DIR)/8_spare_rounds.txt); \
	from_db=$(SPARE_DIR)/8_spare_edit.odb; from_def=$(SPARE_DIR)/8_spare_edit.def; \
	for round in $$rounds; do \
	  nets=$(SPARE_DIR)/8_spare_round_$${round}_nets.txt; \
	  python3 scripts/eco_route_def.py $(ECO1_KIT_LEF) $$from_def $$nets $(SPARE_DIR)/8_spare_held_only.def || exit 1; \
	  python3 scripts/def_pin_cover.py $(SPARE_DIR)/8_spare_held_only.def $(SPARE_DIR)/8_spare_round_$${round}_covers.txt \
	    Metal2 spare_pin_covers $(SPARE_DIR)/8_spare_held.def || exit 1; \
	  $(SPARE_ENV) IN_DEF=$(SPARE_DIR)/8_spare_held.def OUT_DEF=$(SPARE_DIR)/8_spare_routed.def ROUTE_NETS=$$nets \
	    COVER_NET=spare_pin_covers MARKERS=$(SPARE_DIR)/reports/8_spare_route_$${round}_drc.rpt \
	    ANTENNA_REPORT=$(SPARE_DIR)/reports/8_spare_antenna_$${round}.rpt \
	    $(OPENROAD) flow/eco/held_route.tcl > $(SPARE_DIR)/logs/8_spare_route_$${round}.log 2>&1 \
	    || { tail -20 $(SPARE_DIR)/logs/8_spare_route_$${round}.log; exit 1; }; \
	  $(SPARE_ENV) PHASE=final IN_DB=$$from_db ROUTED_DEF=$(SPARE_DIR)/8_spare_routed.def NETS_FILE=$$nets \
	    LAST_ROUND=$$([ $$round = $$last ] && echo 1 || echo 0) REPORT=$(SPARE_DIR)/reports/8_spare.rpt \
	    $(OPENROAD) flow/eco/spares.tcl > $(SPARE_DIR)/logs/8_spare_final_$${round}.log 2>&1 \
	    || { tail -20 $(SPARE_DIR)/logs/8_spare_final_$${round}.log; rm -f $@ $(SPARE_DIR)/8_spare.def; exit 1; }; \
	  grep -h 'route markers' $(SPARE_DIR)/logs/8_spare_route_$${round}.log | sed "s/^/round $$round: /"; \
	  from_db=$(SPARE_DIR)/8_spare_partial.odb; from_def=$(SPARE_DIR)/8_spare_partial.def; \
	done
	$(MAKE) --no-print-directory $(SPARE_CHECK_VARS) $(SPARE_STAGE_CHECKS) > $(SPARE_DIR)/logs/8_spare_checks.log 2>&1 \
	  || { grep -h '^FAIL' $(SPARE_DIR)/checks/*/*.txt $(SPARE_DIR)/checks/*.txt 2>/dev/null; \
	       tail -20 $(SPARE_DIR)/logs/8_spare_checks.log; rm -f $@; exit 1; }
	grep -h '^\(PASS\|FAIL\|flat timing\)' $(SPARE_DIR)/logs/8_spare_checks.log

$(SPARE_DIR)/8_spare.def $(SPARE_DIR)/8_spare.v $(SPARE_DIR)/8_spare.spef: $(SPARE_DIR)/8_spare.odb

$(SPARE_STAMP)/gds: $(SPARE_DIR)/8_spare.odb FORCE
	@test -f $(PART_GDS) || { echo "$(PART_GDS) is missing: route the partition first"; exit 1; }
	@scripts/stamp.sh $@ $(SPARE_DIR)/8_spare.def $(PART_GDS) $(TOP_GDS_IN) $(TOP_LEF_IN) scripts/gds_top.py

$(SPARE_DIR)/8_spare.gds: $(SPARE_STAMP)/gds
	$(PYTHON_EXE) scripts/gds_top.py --def $(SPARE_DIR)/8_spare.def --top vsa_top \
	  --tech $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.lyt --map $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.map \
	  $(addprefix --lef ,$(TOP_LEF_IN)) $(addprefix --gds ,$(PART_GDS) $(TOP_GDS_IN)) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --out $@ > $(SPARE_DIR)/logs/8_gds.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/logs/8_gds.log; exit 1; }

.PHONY: spares gds-spares
spares:     $(SPARE_DIR)/8_spare.odb
gds-spares: $(SPARE_DIR)/8_spare.gds
