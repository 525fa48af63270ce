# ----------------------------------------------------------------------
# top.mk: assembler top flow from RTL to placement
# ----------------------------------------------------------------------

TOP_DIR   := $(BUILD)/vsa_top
TOP_RTL   ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC   := constraints/vsa_top.func.sdc
TOP_STAMP := $(TOP_DIR)/stamps

# Partition placed views
TOP_PART_LEF  := $(PART)/views/vsa_part.lef
TOP_PART_LIBS := $(foreach corner,slow fast typ,$(PART)/views/vsa_part_$(corner).lib)

# Stage environment
TOP_ENV := DESIGN=vsa_top FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(TOP_DIR) SDC=$(CURDIR)/$(TOP_SDC) \
  TOP_SIGNAL_LAYER=TopMetal1 \
  EXTRA_LEFS=$(abspath $(TOP_PART_LEF)) \
  EXTRA_LIBS_SLOW=$(abspath $(PART)/views/vsa_part_slow.lib) \
  EXTRA_LIBS_FAST=$(abspath $(PART)/views/vsa_part_fast.lib) \
  EXTRA_LIBS_TYP=$(abspath $(PART)/views/vsa_part_typ.lib) \
  PART_CLOCK_SLOW=$(abspath $(PART)/views/vsa_part_slow.clock) \
  PART_PORTS_SLOW=$(abspath $(PART)/views/vsa_part_slow.ports)

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# Content stamps
$(TOP_STAMP)/synth: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) flow/synth.tcl

$(TOP_STAMP)/floorplan: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIBS) FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIBS) flow/common.tcl \
	  flow/top/floorplan.tcl flow/top/regions.tcl flow/part/scan_replace.tcl $(TOP_SDC)

$(TOP_STAMP)/pdn: $(TOP_DIR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/top/pdn.tcl

$(TOP_STAMP)/place: $(TOP_DIR)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< $(TOP_PART_LIBS) flow/common.tcl flow/repair.tcl flow/top/route_settings.tcl flow/top/keep_outs.tcl flow/ties.tcl flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/clock_gates.tcl $(TOP_SDC)

$(TOP_STAMP)/check: $(TOP_DIR)/4_place.odb FORCE
	@scripts/stamp.sh $@ $< scripts/check_floorplan_top.tcl

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# Partition and SRAMs as black boxes
$(TOP_DIR)/1_synth.v: $(TOP_STAMP)/synth
	mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	DESIGN=vsa_top STAGE_DIR=$(TOP_DIR) RTL_FILES="$(abspath $(TOP_RTL))" \
	  yosys -c flow/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMP)/floorplan
	$(TOP_ENV) NETLIST=$(TOP_DIR)/1_synth.v REPORT=$(TOP_DIR)/reports/2_floorplan.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_floorplan.log; exit 1; }

# Also writes reports/bumps.toml for IR drop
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

# Seeded clock-gate fault, which the check must catch
check-top-bad: $(TOP_DIR)/4_place.odb
	! FAULT=clock_gate IN_DB=$< $(OPENROAD) scripts/check_floorplan_top.tcl > $(TOP_DIR)/reports/check_floorplan_bad.rpt 2>&1
	grep '^MISS clock gate u_bcast/u_s1_gate.*centroid, over' $(TOP_DIR)/reports/check_floorplan_bad.rpt

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top pdn-top place-top check-top check-top-bad clean-top

synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top:       $(TOP_DIR)/3_pdn.odb
place-top:     $(TOP_DIR)/4_place.odb
check-top:     $(TOP_DIR)/reports/check_floorplan.rpt

clean-top:
	rm -rf $(TOP_DIR)

# ======================================================================
# Back end to GDS
# ======================================================================

# Back-end folder (TOP_BE_DIR)
TOP_BE_DIR   ?= $(TOP_DIR)
export GRT_OVERFLOW_LIMIT ?= 0
TOP_BE_STAMP := $(TOP_BE_DIR)/stamps
TOP_BE_ENV   := $(TOP_ENV) STAGE_DIR=$(TOP_BE_DIR)
PART_GDS     := $(PART)/7_final.gds

# Kit layouts for merge
TOP_KIT    := $(PDK_ROOT)/ihp-sg13g2
TOP_GDS_IN := $(TOP_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(TOP_KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(TOP_KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
TOP_LEF_IN := $(TOP_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(TOP_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(TOP_KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(TOP_KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(abspath $(TOP_PART_LEF))

# Detailed route threads
TOP_ROUTE_THREADS := $(shell echo $$(( $(THREADS) < 8 ? $(THREADS) : 8 )))

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

$(TOP_BE_STAMP)/cts: $(TOP_BE_DIR)/4_place.odb $(PART)/views/vsa_part_slow.ports FORCE
	@scripts/stamp.sh $@ $< $(TOP_PART_LIBS) $(PART)/views/vsa_part_slow.clock $(PART)/views/vsa_part_fast.clock \
	  $(PART)/views/vsa_part_slow.ports flow/common.tcl flow/repair.tcl flow/top/reports.tcl scripts/register_pin.tcl \
	  flow/top/taps.tcl flow/top/clock_slew.tcl flow/top/clock_gates.tcl flow/top/cts.tcl flow/top/keep_outs.tcl $(TOP_SDC)

$(TOP_BE_STAMP)/grt: $(TOP_BE_DIR)/5_cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/repair.tcl flow/top/reports.tcl flow/top/route_settings.tcl flow/top/grt.tcl flow/top/keep_outs.tcl $(TOP_SDC)

$(TOP_BE_STAMP)/route: $(TOP_BE_DIR)/6_grt.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/antenna.tcl flow/top/keep_outs.tcl flow/top/route.tcl $(TOP_SDC)

$(TOP_BE_STAMP)/final: $(TOP_BE_DIR)/7_route.odb $(TOP_BE_DIR)/7_route.spef FORCE
	@scripts/stamp.sh $@ $< $(TOP_BE_DIR)/7_route.spef flow/common.tcl flow/repair.tcl flow/top/reports.tcl flow/top/route_settings.tcl flow/antenna.tcl \
	  $(PART)/views/vsa_part_slow.clock $(PART)/views/vsa_part_slow.ports scripts/register_pin.tcl flow/top/taps.tcl \
	  flow/top/port_registers.tcl flow/top/clock_slew.tcl flow/top/keep_outs.tcl flow/top/macro_antennas.tcl \
	  flow/top/final.tcl $(TOP_SDC)

# Partition layout required
$(TOP_BE_STAMP)/gds: $(TOP_BE_DIR)/7_final.odb FORCE
	@test -f $(PART_GDS) || { echo "$(PART_GDS) is missing: route the partition first"; exit 1; }
	@scripts/stamp.sh $@ $(TOP_BE_DIR)/7_final.def $(PART_GDS) $(TOP_GDS_IN) $(TOP_LEF_IN) scripts/gds_top.py

# Partition port register clocks
$(TOP_BE_STAMP)/ports: $(TOP_PART_LEF) FORCE
	@spef='$(call PART_SIGNOFF_SPEF,slow)'; \
	test -n "$$spef" || { echo "no sign-off SPEF of the final partition at slow: sign off the partition first"; exit 1; }; \
	scripts/stamp.sh $@ $(PART)/7_final.odb $$spef flow/common.tcl scripts/port_registers.tcl scripts/register_pin.tcl $(PART_SDC)

$(PART)/views/vsa_part_slow.ports: $(TOP_BE_STAMP)/ports
	mkdir -p $(PART)/views $(PART)/logs
	$(PART_ENV) IN_DB=$(PART)/7_final.odb CORNERS=slow SIGNOFF_SPEF=$(call PART_SIGNOFF_SPEF,slow) PORTS=$@.tmp \
	  $(OPENROAD) scripts/port_registers.tcl > $(PART)/logs/port_registers.log 2>&1 \
	  || { tail -20 $(PART)/logs/port_registers.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(TOP_BE_DIR)/5_cts.odb: $(TOP_BE_STAMP)/cts
	mkdir -p $(TOP_BE_DIR)/reports $(TOP_BE_DIR)/logs
	$(TOP_BE_ENV) IN_DB=$(TOP_BE_DIR)/4_place.odb REPORT=$(TOP_BE_DIR)/reports/5_cts.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/cts.tcl > $(TOP_BE_DIR)/logs/5_cts.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/5_cts.log; exit 1; }

# Fails on overflow past GRT_OVERFLOW_LIMIT
$(TOP_BE_DIR)/6_grt.odb: $(TOP_BE_STAMP)/grt
	$(TOP_BE_ENV) IN_DB=$(TOP_BE_DIR)/5_cts.odb REPORT=$(TOP_BE_DIR)/reports/6_grt.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/grt.tcl > $(TOP_BE_DIR)/logs/6_grt.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/6_grt.log; exit 1; }

$(TOP_BE_DIR)/7_route.odb: $(TOP_BE_STAMP)/route
	$(TOP_BE_ENV) IN_DB=$(TOP_BE_DIR)/6_grt.odb REPORT=$(TOP_BE_DIR)/reports/7_route.rpt OUT_DB=$@ \
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit flow/top/route.tcl > $(TOP_BE_DIR)/logs/7_route.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/7_route.log; exit 1; }

# Also writes the route SPEF
$(TOP_BE_DIR)/7_route.spef: $(TOP_BE_DIR)/7_route.odb

# Final stage in three sessions
$(TOP_BE_DIR)/7_final.odb: $(TOP_BE_STAMP)/final
	$(TOP_BE_ENV) PHASE=repair IN_DB=$(TOP_BE_DIR)/7_route.odb REPORT=$(TOP_BE_DIR)/reports/7_final.rpt \
	  OUT_DB=$(TOP_BE_DIR)/7_final_repaired.odb \
	  $(OPENROAD) flow/top/final.tcl > $(TOP_BE_DIR)/logs/7_final.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/7_final.log; exit 1; }
	$(TOP_BE_ENV) PHASE=eco IN_DB=$(TOP_BE_DIR)/7_final_repaired.odb REPORT=$(TOP_BE_DIR)/reports/7_final.rpt \
	  OUT_DB=$(TOP_BE_DIR)/7_final_eco.odb \
	  $(OPENROAD) flow/top/final.tcl > $(TOP_BE_DIR)/logs/7_final_eco.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/7_final_eco.log; exit 1; }
	$(TOP_BE_ENV) PHASE=close IN_DB=$(TOP_BE_DIR)/7_final_eco.odb REPORT=$(TOP_BE_DIR)/reports/7_final.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/top/final.tcl > $(TOP_BE_DIR)/logs/7_final_close.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/7_final_close.log; exit 1; }

$(TOP_BE_DIR)/7_final.def $(TOP_BE_DIR)/7_final.v: $(TOP_BE_DIR)/7_final.odb

$(TOP_BE_DIR)/7_final.gds: $(TOP_BE_STAMP)/gds
	$(PYTHON_EXE) scripts/gds_top.py --def $(TOP_BE_DIR)/7_final.def --top vsa_top \
	  --tech $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.lyt --map $(TOP_KIT)/libs.tech/klayout/tech/sg13g2.map \
	  $(addprefix --lef ,$(TOP_LEF_IN)) $(addprefix --gds ,$(PART_GDS) $(TOP_GDS_IN)) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_' --out $@ > $(TOP_BE_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(TOP_BE_DIR)/logs/7_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: cts-top grt-top route-top final-top gds-top

cts-top:   $(TOP_BE_DIR)/5_cts.odb
grt-top:   $(TOP_BE_DIR)/6_grt.odb
route-top: $(TOP_BE_DIR)/7_route.odb
final-top: $(TOP_BE_DIR)/7_final.odb
gds-top:   $(TOP_BE_DIR)/7_final.gds
