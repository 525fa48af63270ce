# ----------------------------------------------------------------------
# top.mk: assembler top flow from RTL to placement
# ----------------------------------------------------------------------

TOP_DIR   := $(BUILD)/vsa_top
TOP_RTL   ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC   := constraints/vsa_top.func.sdc
TOP_STAMP := $(TOP_DIR)/stamps

# The partition enters as its placed views, one Liberty file a corner.
TOP_PART_LEF  := $(PART)/views/vsa_part.lef
TOP_PART_LIBS := $(foreach corner,slow fast typ,$(PART)/views/vsa_part_$(corner).lib)

# Every stage reads its inputs from the environment. The top routes
# signals up to TopMetal1.
TOP_ENV := DESIGN=vsa_top FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(TOP_DIR) SDC=$(CURDIR)/$(TOP_SDC) \
  TOP_SIGNAL_LAYER=TopMetal1 \
  EXTRA_LEFS=$(abspath $(TOP_PART_LEF)) \
  EXTRA_LIBS_SLOW=$(abspath $(PART)/views/vsa_part_slow.lib) \
  EXTRA_LIBS_FAST=$(abspath $(PART)/views/vsa_part_fast.lib) \
  EXTRA_LIBS_TYP=$(abspath $(PART)/views/vsa_part_typ.lib)

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# A stage runs again only when the content of an input changes.
$(TOP_STAMP)/synth: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) flow/synth.tcl

$(TOP_STAMP)/floorplan: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIBS) FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIBS) flow/common.tcl \
	  flow/top/floorplan.tcl flow/top/regions.tcl flow/part/scan_replace.tcl $(TOP_SDC)

$(TOP_STAMP)/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/top/pdn.tcl

$(TOP_STAMP)/place: $(TOP_DIR)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_PART_LIBS) flow/common.tcl flow/top/place.tcl flow/top/scan_stitch.tcl $(TOP_SDC)

$(TOP_STAMP)/check: $(TOP_DIR)/4_place.odb FORCE
	@scripts/stamp.sh $@ $< scripts/check_floorplan_top.tcl

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# The partition and the SRAMs are black boxes here.
$(TOP_DIR)/1_synth.v: $(TOP_STAMP)/synth
	mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	DESIGN=vsa_top STAGE_DIR=$(TOP_DIR) RTL_FILES="$(abspath $(TOP_RTL))" \
	  yosys -c flow/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMP)/floorplan
	$(TOP_ENV) NETLIST=$(TOP_DIR)/1_synth.v REPORT=$(TOP_DIR)/reports/2_floorplan.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_floorplan.log; exit 1; }

# Also writes reports/bumps.toml, the feed points of the IR-drop analysis.
$(TOP_DIR)/3_pdn.odb: $(TOP_STAMP)/pdn
	$(TOP_ENV) IN_DB=$(TOP_DIR)/2_floorplan.odb REPORT=$(TOP_DIR)/reports/3_pdn.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/pdn.tcl > $(TOP_DIR)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/3_pdn.log; exit 1; }

$(TOP_DIR)/4_place.odb: $(TOP_STAMP)/place
	$(TOP_ENV) IN_DB=$(TOP_DIR)/3_pdn.odb REPORT=$(TOP_DIR)/reports/4_place.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/place.tcl > $(TOP_DIR)/logs/4_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/4_place.log; exit 1; }

$(TOP_DIR)/reports/check_floorplan.rpt: $(TOP_STAMP)/check
	IN_DB=$(TOP_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan_top.tcl > $@.tmp 2>&1 \
	  || { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top pdn-top place-top check-top clean-top

synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top:       $(TOP_DIR)/3_pdn.odb
place-top:     $(TOP_DIR)/4_place.odb
check-top:     $(TOP_DIR)/reports/check_floorplan.rpt

clean-top:
	rm -rf $(TOP_DIR)
