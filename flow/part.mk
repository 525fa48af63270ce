# ----------------------------------------------------------------------
# part.mk: partition flow from RTL to abstract views
# ----------------------------------------------------------------------

PART       := $(BUILD)/vsa_part
PART_RTL   ?= $(sort $(wildcard rtl/*.sv))
PART_SDC   := constraints/vsa_part.func.sdc
PART_STAMP := $(PART)/stamps

OPENROAD := openroad -no_init -threads $(THREADS) -exit

# Every stage reads its inputs from the environment.
PART_ENV := DESIGN=vsa_part FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(PART) SDC=$(CURDIR)/$(PART_SDC)

# A stage runs again only when the content of an input changes. The
# stamp rules always run, and rewrite their stamp only then.
$(PART_STAMP)/synth: FORCE
	@scripts/stamp.sh $@ $(PART_RTL) flow/synth.tcl

$(PART_STAMP)/floorplan: $(PART)/1_synth.v FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/floorplan.tcl flow/part/scan_replace.tcl $(PART_SDC)

$(PART_STAMP)/pdn: $(PART)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/pdn.tcl

$(PART_STAMP)/place: $(PART)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/place.tcl flow/part/scan_stitch.tcl $(PART_SDC)

$(PART_STAMP)/views: $(PART)/4_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/views.tcl $(PART_SDC)

$(PART_STAMP)/early_lef: $(PART)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/views.tcl

$(PART_STAMP)/check: $(PART)/4_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl scripts/check_floorplan_part.tcl

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(PART)/1_synth.v: $(PART_STAMP)/synth
	mkdir -p $(PART)/reports $(PART)/logs
	DESIGN=vsa_part STAGE_DIR=$(PART) RTL_FILES="$(abspath $(PART_RTL))" \
	  yosys -c flow/synth.tcl > $(PART)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(PART)/logs/1_synth.log; exit 1; }

$(PART)/2_floorplan.odb: $(PART_STAMP)/floorplan
	$(PART_ENV) NETLIST=$(PART)/1_synth.v REPORT=$(PART)/reports/2_floorplan.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/floorplan.tcl > $(PART)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(PART)/logs/2_floorplan.log; exit 1; }

$(PART)/3_pdn.odb: $(PART_STAMP)/pdn
	$(PART_ENV) IN_DB=$(PART)/2_floorplan.odb REPORT=$(PART)/reports/3_pdn.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/pdn.tcl > $(PART)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(PART)/logs/3_pdn.log; exit 1; }

$(PART)/4_place.odb: $(PART_STAMP)/place
	$(PART_ENV) IN_DB=$(PART)/3_pdn.odb REPORT=$(PART)/reports/4_place.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/place.tcl > $(PART)/logs/4_place.log 2>&1 \
	  || { tail -20 $(PART)/logs/4_place.log; exit 1; }

# The top starts from this LEF, which has the final outline, pins and
# supply pins but no placed cells.
$(PART)/views/vsa_part.floorplan.lef: $(PART_STAMP)/early_lef
	mkdir -p $(PART)/views
	$(PART_ENV) IN_DB=$(PART)/3_pdn.odb CORNERS=typ LEF=$@ \
	  $(OPENROAD) flow/part/views.tcl > $(PART)/logs/views_floorplan.log 2>&1 \
	  || { tail -20 $(PART)/logs/views_floorplan.log; exit 1; }

# One session a corner: with several corners loaded the fast view gets
# the slow clock-to-output.
PART_CORNERS := slow fast typ
PART_VIEWS   := $(PART)/views/vsa_part.lef $(foreach corner,$(PART_CORNERS),$(PART)/views/vsa_part_$(corner).lib)

$(PART)/views/vsa_part.lef: $(PART_STAMP)/views
	mkdir -p $(PART)/views
	for corner in $(PART_CORNERS); do \
	  $(PART_ENV) IN_DB=$(PART)/4_place.odb CORNERS=$$corner LIB=$(PART)/views/vsa_part_$$corner.lib \
	    $(OPENROAD) flow/part/views.tcl > $(PART)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(PART)/logs/views_$$corner.log; exit 1; }; \
	done
	$(PART_ENV) IN_DB=$(PART)/4_place.odb CORNERS=typ LEF=$@ \
	  $(OPENROAD) flow/part/views.tcl > $(PART)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(PART)/logs/views_lef.log; exit 1; }

$(PART)/reports/check_floorplan.rpt: $(PART_STAMP)/check
	$(PART_ENV) IN_DB=$(PART)/4_place.odb REPORT=$@.tmp \
	  $(OPENROAD) scripts/check_floorplan_part.tcl > $(PART)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(PART)/logs/check_floorplan.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-part floorplan-part pdn-part place-part views-part early-lef-part check-part ci-part clean-part

synth-part:     $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
pdn-part:       $(PART)/3_pdn.odb
place-part:     $(PART)/4_place.odb
views-part:     $(PART)/views/vsa_part.lef
early-lef-part: $(PART)/views/vsa_part.floorplan.lef
check-part:     $(PART)/reports/check_floorplan.rpt

# The CI flow: through global placement with its fatal checks, then the
# floorplan and scan check of the placed partition.
ci-part: place-part check-part

clean-part:
	rm -rf $(PART)
