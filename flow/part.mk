# ----------------------------------------------------------------------
# part.mk: partition flow from RTL to abstract views
# ----------------------------------------------------------------------

PART       := $(BUILD)/vsa_part
PART_RTL   ?= $(addprefix rtl/,vsa_sync.sv vsa_clkgate.sv vsa_sram_256x64.sv vsa_sram_512x64.sv \
  vsa_fstore.sv vsa_geom.sv vsa_lawint.sv vsa_peak.sv vsa_pctl.sv vsa_part.sv)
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
	@scripts/stamp.sh $@ $< flow/common.tcl flow/ties.tcl flow/part/floorplan.tcl flow/part/scan_replace.tcl $(PART_SDC)

$(PART_STAMP)/pdn: $(PART)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/pdn.tcl

$(PART_STAMP)/place: $(PART)/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/place.tcl flow/part/scan_stitch.tcl $(PART_SDC)

$(PART_STAMP)/cts: $(PART)/4_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/repair.tcl flow/part/cts.tcl $(PART_SDC)

$(PART_STAMP)/grt: $(PART)/5_cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/grt.tcl $(PART_SDC)

$(PART_STAMP)/route: $(PART)/6_grt.odb FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/antenna.tcl flow/part/route.tcl

$(PART_STAMP)/final: $(PART)/7_route.odb $(PART)/7_route.spef FORCE
	@scripts/stamp.sh $@ $< $(PART)/7_route.spef flow/common.tcl flow/antenna.tcl flow/repair.tcl flow/part/final.tcl $(PART_SDC)

$(PART_STAMP)/gds: $(PART)/7_final.def FORCE
	@scripts/stamp.sh $@ $< scripts/gds_part.py

# The views come from the final database once the flow has reached it,
# and from the placement before, so that the top can start early.
PART_VIEW_DB   := $(firstword $(wildcard $(PART)/7_final.odb) $(PART)/4_place.odb)
PART_VIEW_SPEF := $(if $(filter %/7_final.odb,$(PART_VIEW_DB)),SPEF=$(PART)/7_final.spef)

$(PART_STAMP)/views: $(PART_VIEW_DB) FORCE
	@scripts/stamp.sh $@ $< flow/common.tcl flow/part/views.tcl $(PART_SDC) \
	  $(if $(filter %/7_final.odb,$(PART_VIEW_DB)),$(PART)/7_final.spef \
	    $(foreach corner,$(PART_CORNERS),$(call PART_SIGNOFF_SPEF,$(corner))))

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

$(PART)/5_cts.odb: $(PART_STAMP)/cts
	$(PART_ENV) IN_DB=$(PART)/4_place.odb REPORT=$(PART)/reports/5_cts.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/cts.tcl > $(PART)/logs/5_cts.log 2>&1 \
	  || { tail -20 $(PART)/logs/5_cts.log; exit 1; }

$(PART)/6_grt.odb: $(PART_STAMP)/grt
	$(PART_ENV) IN_DB=$(PART)/5_cts.odb REPORT=$(PART)/reports/6_grt.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/grt.tcl > $(PART)/logs/6_grt.log 2>&1 \
	  || { tail -20 $(PART)/logs/6_grt.log; exit 1; }

$(PART)/7_route.odb: $(PART_STAMP)/route
	$(PART_ENV) IN_DB=$(PART)/6_grt.odb REPORT=$(PART)/reports/7_route.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/route.tcl > $(PART)/logs/7_route.log 2>&1 \
	  || { tail -20 $(PART)/logs/7_route.log; exit 1; }

# The route stage also writes its SPEF, and the final stage the DEF, the
# netlist and the final SPEF.
$(PART)/7_final.odb: $(PART_STAMP)/final
	$(PART_ENV) IN_DB=$(PART)/7_route.odb REPORT=$(PART)/reports/7_final.rpt OUT_DB=$@ \
	  $(OPENROAD) flow/part/final.tcl > $(PART)/logs/7_final.log 2>&1 \
	  || { tail -20 $(PART)/logs/7_final.log; exit 1; }

$(PART)/7_route.spef: $(PART)/7_route.odb

$(PART)/7_final.def $(PART)/7_final.v $(PART)/7_final.spef: $(PART)/7_final.odb

$(PART)/7_final.gds: $(PART_STAMP)/gds
	$(PYTHON_EXE) scripts/gds_part.py $(PART)/7_final.def $@ > $(PART)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(PART)/logs/7_gds.log; exit 1; }

# The top starts from this LEF, which has the final outline, pins and
# supply pins but no placed cells.
$(PART)/views/vsa_part.floorplan.lef: $(PART_STAMP)/early_lef
	mkdir -p $(PART)/views
	$(PART_ENV) IN_DB=$(PART)/3_pdn.odb CORNERS=typ LEF=$@ \
	  $(OPENROAD) flow/part/views.tcl > $(PART)/logs/views_floorplan.log 2>&1 \
	  || { tail -20 $(PART)/logs/views_floorplan.log; exit 1; }

# One session a corner: with several corners loaded the fast view gets
# the slow clock-to-output. Once the sign-off has extracted the final
# partition, each corner's view is timed on its SPEF, so that the top
# taps the partition against the sign-off's clock arrivals (the flow's
# extraction read the registers' mean 0.3 ns earlier at slow, run
# part-route-4).
PART_CORNERS := slow fast typ
PART_VIEWS   := $(PART)/views/vsa_part.lef $(foreach corner,$(PART_CORNERS),$(PART)/views/vsa_part_$(corner).lib)
# A sign-off SPEF older than the final database belongs to an earlier
# build and is not used.
PART_SIGNOFF_SPEF = $(shell for spef in $(BUILD)/signoff/vsa_part/parasitics/$(1)_*.spef; do \
  test -f "$$spef" && test "$$spef" -nt $(PART)/7_final.odb && echo "$$spef"; done)

$(PART)/views/vsa_part.lef: $(PART_STAMP)/views
	mkdir -p $(PART)/views
	$(foreach corner,$(PART_CORNERS), \
	  $(PART_ENV) IN_DB=$(PART_VIEW_DB) $(PART_VIEW_SPEF) CORNERS=$(corner) LIB=$(PART)/views/vsa_part_$(corner).lib \
	    $(if $(and $(PART_VIEW_SPEF),$(call PART_SIGNOFF_SPEF,$(corner))),SIGNOFF_SPEF=$(call PART_SIGNOFF_SPEF,$(corner))) \
	    $(OPENROAD) flow/part/views.tcl > $(PART)/logs/views_$(corner).log 2>&1 \
	    || { tail -20 $(PART)/logs/views_$(corner).log; exit 1; };)
	$(PART_ENV) IN_DB=$(PART_VIEW_DB) CORNERS=typ LEF=$@ \
	  $(OPENROAD) flow/part/views.tcl > $(PART)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(PART)/logs/views_lef.log; exit 1; }

$(PART)/reports/check_floorplan.rpt: $(PART_STAMP)/check
	$(PART_ENV) IN_DB=$(PART)/4_place.odb REPORT=$@.tmp \
	  $(OPENROAD) scripts/check_floorplan_part.tcl > $(PART)/logs/check_floorplan.log 2>&1 \
	  || { tail -20 $(PART)/logs/check_floorplan.log; exit 1; }
	mv $@.tmp $@

# ----------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------

# The top is built and signed off on one released partition. Its build
# inputs are held to the digest that the release recorded, and any
# change to them fails the sign-off until the partition is released
# again.
PART_INPUTS := $(sort $(PART_RTL) flow/synth.tcl flow/common.tcl flow/antenna.tcl flow/ties.tcl flow/repair.tcl \
  $(wildcard flow/part/*.tcl) flow/part.mk scripts/stamp.sh scripts/gds_part.py \
  constraints/vsa_part.func.sdc constraints/vsa_part.shift.sdc \
  signoff/vsa_part.toml signoff/vsa_part.limits.toml)
PART_RELEASE := signoff/vsa_part.release

.PHONY: part-digest check-part-release check-part-release-bad

RELEASE_ROOT ?= .

part-digest:
	@scripts/part_digest.sh $(RELEASE_ROOT) $(PART_INPUTS)

check-part-release:
	@digest=$$(scripts/part_digest.sh $(RELEASE_ROOT) $(PART_INPUTS)); \
	released=$$(sed -n 's/^digest *//p' $(RELEASE_ROOT)/$(PART_RELEASE)); \
	if [ -z "$$released" ] || [ "$$digest" != "$$released" ]; then \
	  echo "FAIL  partition inputs $$digest differ from the release's $${released:-(none)}"; exit 1; \
	fi; \
	echo "ok    partition inputs match the release, digest $$digest"

# A copy of the inputs with one constraint changed must fail.
check-part-release-bad:
	rm -rf $(BUILD)/release_bad && mkdir -p $(BUILD)/release_bad
	tar cf - $(PART_INPUTS) $(PART_RELEASE) | tar xf - -C $(BUILD)/release_bad
	echo "set_load 0.021 [all_outputs]" >> $(BUILD)/release_bad/constraints/vsa_part.func.sdc
	! $(MAKE) --no-print-directory check-part-release RELEASE_ROOT=$(abspath $(BUILD)/release_bad)
	@echo "ok    a changed constraint fails the release check"

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: synth-part floorplan-part pdn-part place-part cts-part grt-part route-part final-part views-part signoff-part early-lef-part check-part ci-part clean-part

synth-part:     $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
pdn-part:       $(PART)/3_pdn.odb
place-part:     $(PART)/4_place.odb
cts-part:       $(PART)/5_cts.odb
grt-part:       $(PART)/6_grt.odb
route-part:     $(PART)/7_route.odb
final-part:     $(PART)/7_final.odb $(PART)/7_final.gds
views-part:     $(PART)/views/vsa_part.lef
early-lef-part: $(PART)/views/vsa_part.floorplan.lef
check-part:     $(PART)/reports/check_floorplan.rpt

# Whole sign-off of the final partition, both modes and every corner. It
# writes to the sign-off's own folder, build/signoff/vsa_part, where the
# top's check of its levels and the own checks' parasitics look for it.
signoff-part: final-part
	signoff run signoff/vsa_part.toml

# The CI flow: through global placement with its fatal checks, then the
# floorplan and scan check of the placed partition.
ci-part: place-part check-part

clean-part:
	rm -rf $(PART)
