# ----------------------------------------------------------------------
# checks.mk: the project's own checks beside the sign-off command
# ----------------------------------------------------------------------

CHECKS := $(BUILD)/checks

# Final databases by default (CHECK_PART_DB and the like override)
CHECK_PART_DB ?= $(BUILD)/vsa_part/7_final.odb
CHECK_TOP_DB  ?= $(BUILD)/vsa_top/7_final.odb
CHECK_PART_LEF ?= $(BUILD)/vsa_part/views/vsa_part.lef

# Sign-off parasitics per level
PART_SPEF_SLOW ?= $(BUILD)/signoff/vsa_part/parasitics/slow_1p08V_125C.spef
PART_SPEF_FAST ?= $(BUILD)/signoff/vsa_part/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_SLOW  ?= $(BUILD)/signoff/vsa_top/parasitics/slow_1p08V_125C.spef
TOP_SPEF_FAST  ?= $(BUILD)/signoff/vsa_top/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_TYP   ?= $(BUILD)/signoff/vsa_top/parasitics/typ_1p20V_25C.spef

# ESTIMATE=1 allows estimated or missing parasitics for development, and
# every result then says that it is not a sign-off figure.
ESTIMATE ?= 0

CHECK_OPENROAD := openroad -no_init -threads 4 -exit
CHECK_STA      := sta -no_init -no_splash -exit

.PHONY: own-checks check-reset-4state check-scan-shift check-clock-tree check-clock-slew check-utilization check-tm2 flat-timing port-slack
.PHONY: check-scan-shift-bad check-clock-tree-bad check-clock-slew-bad check-utilization-bad check-tm2-bad flat-timing-bad port-slack-bad
.PHONY: flat-timing-estimate port-slack-estimate

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

check-scan-shift:
	PART_DB=$(CHECK_PART_DB) TOP_DB=$(CHECK_TOP_DB) OUT=$(CHECKS)/scan scripts/scan_shift.sh part top

# Constant scan input on partition chain 0
check-scan-shift-bad:
	! PART_DB=$(CHECK_PART_DB) OUT=$(CHECKS)/scan_bad FAULT=scan_in0 scripts/scan_shift.sh part
	grep -q 'FAIL  part shift' $(CHECKS)/scan_bad/result.txt

# ----------------------------------------------------------------------
# Top floorplan on a routed database
# ----------------------------------------------------------------------

# Report folder beside the database
CHECK_TOP_REPORTS ?= $(dir $(CHECK_TOP_DB))reports
CHECK_TOP_NAME     = check_floorplan_$(basename $(notdir $(CHECK_TOP_DB)))

check-top-final:
	@test -f $(CHECK_TOP_DB) || { echo "$(CHECK_TOP_DB) is missing"; exit 1; }
	mkdir -p $(CHECK_TOP_REPORTS)
	IN_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME).rpt.tmp 2>&1 \
	  || { tail -30 $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME).rpt.tmp; exit 1; }
	mv $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME).rpt.tmp $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME).rpt

# Seeded clock-gate and wire-layer faults on the routed database
check-top-final-bad:
	@test -f $(CHECK_TOP_DB) || { echo "$(CHECK_TOP_DB) is missing"; exit 1; }
	mkdir -p $(CHECK_TOP_REPORTS)
	! FAULT=clock_gate IN_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME)_clock_gate.rpt 2>&1
	grep '^MISS clock gate u_bcast/u_s1_gate.*centroid, over' $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME)_clock_gate.rpt
	! FAULT=signal_layer IN_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME)_signal_layer.rpt 2>&1
	grep '^MISS .* is routed above TopMetal1' $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME)_signal_layer.rpt
	grep '^MISS .* runs on TopMetal1 over u_part3' $(CHECK_TOP_REPORTS)/$(CHECK_TOP_NAME)_signal_layer.rpt

.PHONY: check-top-final check-top-final-bad

# ----------------------------------------------------------------------
# Utilization and channels
# ----------------------------------------------------------------------

# Specification utilization, rounded
UTIL_MIN    ?= 52.5
UTIL_MAX    ?= 53.5
CHANNEL_MAX ?= 40.0

check-utilization:
	mkdir -p $(CHECKS)/utilization
	status=0; \
	CHECK=utilization UTIL_MIN=$(UTIL_MIN) UTIL_MAX=$(UTIL_MAX) IN_DB=$(CHECK_PART_DB) \
	  REPORT=$(CHECKS)/utilization/partition.txt \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS)/utilization/partition.log 2>&1 || status=1; \
	CHECK=channels CHANNEL_MAX=$(CHANNEL_MAX) PART_LEF=$(CHECK_PART_LEF) IN_DB=$(CHECK_TOP_DB) \
	  REPORT=$(CHECKS)/utilization/channels.txt \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS)/utilization/channels.log 2>&1 || status=1; \
	grep -h -v '^\(OpenROAD\|Features\|This program\|Components\|\[INFO\)' \
	  $(CHECKS)/utilization/partition.log $(CHECKS)/utilization/channels.log; \
	exit $$status

# Seeded fault, u_part1 moved 10 um east (49.84 um channel)
check-utilization-bad:
	mkdir -p $(CHECKS)/utilization_bad
	! FAULT=1 CHECK=channels CHANNEL_MAX=$(CHANNEL_MAX) PART_LEF=$(CHECK_PART_LEF) IN_DB=$(CHECK_TOP_DB) \
	  REPORT=$(CHECKS)/utilization_bad/channels.txt \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECKS)/utilization_bad/channels.log 2>&1
	cat $(CHECKS)/utilization_bad/channels.txt
	grep -q '^FAIL  u_part0-u_part1' $(CHECKS)/utilization_bad/channels.txt

# ----------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------

check-tm2:
	mkdir -p $(CHECKS)/tm2
	IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/tm2/result.txt \
	  openroad -python -no_init -threads 4 scripts/check_tm2_spacing.py > $(CHECKS)/tm2/run.log 2>&1 \
	  || { cat $(CHECKS)/tm2/result.txt 2>/dev/null || tail -20 $(CHECKS)/tm2/run.log; exit 1; }
	cat $(CHECKS)/tm2/result.txt

# Seeded fault, 10 um line 3 um off a strap
check-tm2-bad:
	mkdir -p $(CHECKS)/tm2_bad
	! FAULT=1 IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/tm2_bad/result.txt \
	  openroad -python -no_init -threads 4 scripts/check_tm2_spacing.py > $(CHECKS)/tm2_bad/run.log 2>&1
	cat $(CHECKS)/tm2_bad/result.txt
	grep -q '^FAIL  space 3.00 um' $(CHECKS)/tm2_bad/result.txt

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

check-spares:
	mkdir -p $(CHECKS)/spares
	rm -f $(CHECKS)/spares/result.txt
	IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/spares/result.txt $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES)) \
	  openroad -python -no_init -threads 4 scripts/check_spares.py > $(CHECKS)/spares/run.log 2>&1 \
	  || { cat $(CHECKS)/spares/result.txt 2>/dev/null || tail -20 $(CHECKS)/spares/run.log; exit 1; }
	cat $(CHECKS)/spares/result.txt

# Seeded faults, a cluster beside the register file removed and a Metal2
# wire across a spare's pin
check-spares-bad:
	mkdir -p $(CHECKS)/spares_bad
	rm -f $(CHECKS)/spares_bad/*.txt
	! FAULT=cluster IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/spares_bad/cluster.txt \
	  openroad -python -no_init -threads 4 scripts/check_spares.py > $(CHECKS)/spares_bad/cluster.log 2>&1
	cat $(CHECKS)/spares_bad/cluster.txt
	grep -q '^note      FAULT=cluster: cluster [0-9][0-9] ' $(CHECKS)/spares_bad/cluster.txt
	grep -q '^FAIL  cover  ' $(CHECKS)/spares_bad/cluster.txt
	! FAULT=wire IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/spares_bad/wire.txt \
	  openroad -python -no_init -threads 4 scripts/check_spares.py > $(CHECKS)/spares_bad/wire.log 2>&1
	cat $(CHECKS)/spares_bad/wire.txt
	grep -q '^note      FAULT=wire: Metal2 of net ' $(CHECKS)/spares_bad/wire.txt
	grep -q '^FAIL  pins  ' $(CHECKS)/spares_bad/wire.txt
	offender=$$(sed -n 's/^note      FAULT=wire: Metal2 of net \(.*\) added across \(.*\) at (.*/\2 under Metal2 wire of net \1 /p' \
	  $(CHECKS)/spares_bad/wire.txt); \
	test -n "$$offender" && grep -qF "$$offender" $(CHECKS)/spares_bad/wire.txt

# After a metal change, the used spares listed with one free spare added,
# and no list at all
check-spares-used-bad:
	mkdir -p $(CHECKS)/spares_used_bad
	rm -f $(CHECKS)/spares_used_bad/*.txt
	test -s $(USED_SPARES)
	{ cat $(USED_SPARES); comm -13 <(sort $(USED_SPARES)) <(printf '%s\n' spare_c03_inv_1_a spare_c03_inv_1_b) | head -1; } \
	  > $(CHECKS)/spares_used_bad/listed.txt
	! IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/spares_used_bad/listed_result.txt USED_SPARES=$(CHECKS)/spares_used_bad/listed.txt \
	  openroad -python -no_init -threads 4 scripts/check_spares.py > $(CHECKS)/spares_used_bad/listed.log 2>&1
	cat $(CHECKS)/spares_used_bad/listed_result.txt
	grep -q '^FAIL  used      1 of [0-9]* listed spares not in use' $(CHECKS)/spares_used_bad/listed_result.txt
	! env -u USED_SPARES IN_DB=$(CHECK_TOP_DB) REPORT=$(CHECKS)/spares_used_bad/unlisted_result.txt \
	  openroad -python -no_init -threads 4 scripts/check_spares.py > $(CHECKS)/spares_used_bad/unlisted.log 2>&1
	cat $(CHECKS)/spares_used_bad/unlisted_result.txt
	grep -q '^FAIL  ties  ' $(CHECKS)/spares_used_bad/unlisted_result.txt

.PHONY: check-spares check-spares-bad check-spares-used-bad

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The SRAM clock pins lead the registers by 0.3 to 0.5 ns at slow. This
# keeps a 512x64's read margin above 1.5 ns and the A_DIN hold padding
# under 0.45 ns.
SRAM_OFFSET_MIN ?= 0.3
SRAM_OFFSET_MAX ?= 0.5
TREE_FANOUT_MAX ?= 64
CLOCK_PART_DB   ?= $(CHECK_PART_DB)
CLOCK_TOP_DB    ?= $(CHECK_TOP_DB)

# One level at one corner (level, database, SDC, SPEF)
define clock_check
	IN_DB=$(2) CORNERS=$(3) CORNER=$(3) FLOW_DIR=$(CURDIR)/flow SDC_FILE=constraints/$(1).func.sdc \
	  SPEF=$(if $(filter 1,$(ESTIMATE)),,$(4)) ESTIMATE=$(ESTIMATE) TREE_FANOUT_MAX=$(TREE_FANOUT_MAX) \
	  SRAM_OFFSET_MIN=$(SRAM_OFFSET_MIN) SRAM_OFFSET_MAX=$(SRAM_OFFSET_MAX) \
	  $(if $(filter vsa_top,$(1)),EXTRA_LIBS_$(shell echo $(3) | tr a-z A-Z)=$(abspath $(BUILD)/vsa_part/views/vsa_part_$(3).lib) \
	    PART_LIB=$(BUILD)/vsa_part/views/vsa_part_$(3).lib) \
	  REPORT=$(CHECKS)/clock/$(1)_$(3).txt \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock/$(1)_$(3).log 2>&1 || status=1; \
	cat $(CHECKS)/clock/$(1)_$(3).txt 2>/dev/null || { tail -5 $(CHECKS)/clock/$(1)_$(3).log; status=1; };
endef

check-clock-tree:
	mkdir -p $(CHECKS)/clock
	status=0; \
	$(call clock_check,vsa_part,$(CLOCK_PART_DB),slow,$(PART_SPEF_SLOW)) \
	$(call clock_check,vsa_part,$(CLOCK_PART_DB),fast,$(PART_SPEF_FAST)) \
	$(call clock_check,vsa_top,$(CLOCK_TOP_DB),slow,$(TOP_SPEF_SLOW)) \
	$(call clock_check,vsa_top,$(CLOCK_TOP_DB),fast,$(TOP_SPEF_FAST)) \
	exit $$status

# Placed partition without tree must fail
check-clock-tree-bad:
	mkdir -p $(CHECKS)/clock_bad
	! IN_DB=$(BUILD)/vsa_part/4_place.odb CORNERS=slow CORNER=slow FLOW_DIR=$(CURDIR)/flow \
	  SDC_FILE=constraints/vsa_part.func.sdc ESTIMATE=1 TREE_FANOUT_MAX=$(TREE_FANOUT_MAX) \
	  SRAM_OFFSET_MIN=$(SRAM_OFFSET_MIN) SRAM_OFFSET_MAX=$(SRAM_OFFSET_MAX) \
	  REPORT=$(CHECKS)/clock_bad/vsa_part_slow.txt \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock_bad/vsa_part_slow.log 2>&1
	cat $(CHECKS)/clock_bad/vsa_part_slow.txt
	grep -q '^FAIL  clk tree' $(CHECKS)/clock_bad/vsa_part_slow.txt

# ----------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------

CLOCK_SLEW := $(CHECKS)/clock_slew

# One mode and corner (mode, corner, SPEF, limit, stem)
define clock_slew_run
	IN_DB=$(CLOCK_TOP_DB) CORNERS=$(2) CORNER=$(2) MODE=$(1) FLOW_DIR=$(CURDIR)/flow \
	  SDC_FILE=constraints/vsa_top.$(1).sdc SPEF=$(3) CLOCK_SLEW_MAX=$(4) \
	  EXTRA_LIBS_$(shell echo $(2) | tr a-z A-Z)=$(abspath $(BUILD)/vsa_part/views/vsa_part_$(2).lib) \
	  REPORT=$(5).txt \
	  $(CHECK_OPENROAD) scripts/check_clock_slew.tcl > $(5).log 2>&1 || status=1; \
	cat $(5).txt 2>/dev/null || { tail -5 $(5).log; status=1; };
endef

# Both modes, three corners
check-clock-slew:
	mkdir -p $(CLOCK_SLEW)
	rm -f $(CLOCK_SLEW)/*.txt
	status=0; \
	$(call clock_slew_run,func,slow,$(TOP_SPEF_SLOW),,$(CLOCK_SLEW)/func_slow) \
	$(call clock_slew_run,func,typ,$(TOP_SPEF_TYP),,$(CLOCK_SLEW)/func_typ) \
	$(call clock_slew_run,func,fast,$(TOP_SPEF_FAST),,$(CLOCK_SLEW)/func_fast) \
	$(call clock_slew_run,shift,slow,$(TOP_SPEF_SLOW),,$(CLOCK_SLEW)/shift_slow) \
	$(call clock_slew_run,shift,typ,$(TOP_SPEF_TYP),,$(CLOCK_SLEW)/shift_typ) \
	$(call clock_slew_run,shift,fast,$(TOP_SPEF_FAST),,$(CLOCK_SLEW)/shift_fast) \
	grep -h '^\(PASS\|FAIL\)  clock slew' $(CLOCK_SLEW)/*.txt; \
	exit $$status

# Seeded fault, 0.1 ns limit below the clock ports' own 0.12 ns
check-clock-slew-bad:
	mkdir -p $(CLOCK_SLEW)_bad
	rm -f $(CLOCK_SLEW)_bad/*.txt
	status=0; \
	$(call clock_slew_run,func,slow,$(TOP_SPEF_SLOW),0.1,$(CLOCK_SLEW)_bad/func_slow) \
	test $$status -eq 1
	grep '^FAIL  slew' $(CLOCK_SLEW)_bad/func_slow.txt
	grep -q '^FAIL  clock slew func slow' $(CLOCK_SLEW)_bad/func_slow.txt

# ----------------------------------------------------------------------
# Flat timing and port slack
# ----------------------------------------------------------------------

FLAT_PART_DB ?= $(CHECK_PART_DB)
FLAT_TOP_DB  ?= $(CHECK_TOP_DB)
FLAT         := $(CHECKS)/timing
PORT_SKEW_MAX ?= 0.3
CLOCK_TREE_BUILT ?= 1

# Netlists of both levels
$(FLAT)/netlists/vsa_part.v: FORCE
	mkdir -p $(FLAT)/netlists
	IN_DB=$(FLAT_PART_DB) OUT_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(FLAT)/netlists/vsa_part.log 2>&1 \
	  || { tail -5 $(FLAT)/netlists/vsa_part.log; exit 1; }

$(FLAT)/netlists/vsa_top.v: FORCE
	mkdir -p $(FLAT)/netlists
	IN_DB=$(FLAT_TOP_DB) OUT_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(FLAT)/netlists/vsa_top.log 2>&1 \
	  || { tail -5 $(FLAT)/netlists/vsa_top.log; exit 1; }

# One mode and corner (mode, corner, SPEFs, port table, SDC, folder)
define flat_run
	CORNER=$(2) MODE=$(1) OUT=$(7) ESTIMATE=$(ESTIMATE) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  PORT_SLACK=$(5) PORT_SKEW_MAX=$(PORT_SKEW_MAX) SDC_FILE=$(6) \
	  TOP_NETLIST=$(FLAT)/netlists/vsa_top.v PART_NETLIST=$(FLAT)/netlists/vsa_part.v \
	  TOP_SPEF=$(3) PART_SPEF=$(4) \
	  timeout 3600 $(CHECK_STA) scripts/flat_timing.tcl > $(7).log 2>&1 || status=1; \
	grep -h '^\(ok\|FAIL\|note\|flat timing\)' $(7).log || { tail -5 $(7).log; status=1; };
endef

define flat_all
	status=0; \
	$(call flat_run,func,slow,$(TOP_SPEF_SLOW),$(PART_SPEF_SLOW),$(1),constraints/vsa_top.func.sdc,$(FLAT)/$(2)func_slow) \
	$(call flat_run,func,fast,$(TOP_SPEF_FAST),$(PART_SPEF_FAST),$(1),constraints/vsa_top.func.sdc,$(FLAT)/$(2)func_fast) \
	$(call flat_run,shift,slow,$(TOP_SPEF_SLOW),$(PART_SPEF_SLOW),$(1),constraints/vsa_top.shift.sdc,$(FLAT)/$(2)shift_slow) \
	$(call flat_run,shift,fast,$(TOP_SPEF_FAST),$(PART_SPEF_FAST),$(1),constraints/vsa_top.shift.sdc,$(FLAT)/$(2)shift_fast) \
	exit $$status
endef

flat-timing: $(FLAT)/netlists/vsa_part.v $(FLAT)/netlists/vsa_top.v
	$(call flat_all,0,)

port-slack: $(FLAT)/netlists/vsa_part.v $(FLAT)/netlists/vsa_top.v
	$(call flat_all,1,ports_)

# Development run on placed databases with estimated parasitics and ideal
# clocks. Its figures are never sign-off figures.
ESTIMATE_DIR := $(FLAT)/estimate

$(ESTIMATE_DIR)/vsa_part.spef: FORCE
	mkdir -p $(ESTIMATE_DIR)
	IN_DB=$(FLAT_PART_DB) FLOW_DIR=$(CURDIR)/flow CORNERS=slow OUT_SPEF=$@ OUT_NETLIST=$(ESTIMATE_DIR)/vsa_part.v \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(ESTIMATE_DIR)/vsa_part.log 2>&1 \
	  || { tail -5 $(ESTIMATE_DIR)/vsa_part.log; exit 1; }

$(ESTIMATE_DIR)/vsa_top.spef: FORCE
	mkdir -p $(ESTIMATE_DIR)
	IN_DB=$(FLAT_TOP_DB) FLOW_DIR=$(CURDIR)/flow CORNERS=slow OUT_SPEF=$@ OUT_NETLIST=$(ESTIMATE_DIR)/vsa_top.v \
	  EXTRA_LIBS_SLOW=$(abspath $(BUILD)/vsa_part/views/vsa_part_slow.lib) \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(ESTIMATE_DIR)/vsa_top.log 2>&1 \
	  || { tail -5 $(ESTIMATE_DIR)/vsa_top.log; exit 1; }

ESTIMATE_VARS := ESTIMATE=1 CLOCK_TREE_BUILT=0 \
  FLAT_PART_DB=$(BUILD)/vsa_part/4_place.odb FLAT_TOP_DB=$(BUILD)/vsa_top/4_place.odb \
  PART_SPEF_SLOW=$(ESTIMATE_DIR)/vsa_part.spef PART_SPEF_FAST=$(ESTIMATE_DIR)/vsa_part.spef \
  TOP_SPEF_SLOW=$(ESTIMATE_DIR)/vsa_top.spef TOP_SPEF_FAST=$(ESTIMATE_DIR)/vsa_top.spef

flat-timing-estimate:
	$(MAKE) --no-print-directory $(ESTIMATE_VARS) $(ESTIMATE_DIR)/vsa_part.spef $(ESTIMATE_DIR)/vsa_top.spef flat-timing

port-slack-estimate:
	$(MAKE) --no-print-directory $(ESTIMATE_VARS) $(ESTIMATE_DIR)/vsa_part.spef $(ESTIMATE_DIR)/vsa_top.spef port-slack

# Missing SPEF fails without ESTIMATE=1
flat-timing-bad: $(FLAT)/netlists/vsa_part.v $(FLAT)/netlists/vsa_top.v
	status=0; \
	$(call flat_run,func,slow,$(FLAT)/missing_top.spef,$(FLAT)/missing_part.spef,0,constraints/vsa_top.func.sdc,$(FLAT)/bad_spef) \
	test $$status -eq 1
	grep -q '^FAIL  spef' $(FLAT)/bad_spef/summary.txt

# Seeded fault, 3 ns clock on placed databases
port-slack-bad:
	$(MAKE) --no-print-directory $(ESTIMATE_VARS) $(ESTIMATE_DIR)/vsa_part.spef $(ESTIMATE_DIR)/vsa_top.spef \
	  $(FLAT)/netlists/vsa_part.v $(FLAT)/netlists/vsa_top.v port-slack-bad-run

.PHONY: port-slack-bad-run
port-slack-bad-run:
	mkdir -p $(FLAT)/bad_period
	sed 's/-name clk    -period 8.5 /-name clk    -period 3.0 /' constraints/vsa_top.func.sdc > $(FLAT)/bad_period/vsa_top.func.sdc
	grep -q 'period 3.0' $(FLAT)/bad_period/vsa_top.func.sdc
	status=0; \
	$(call flat_run,func,slow,$(TOP_SPEF_SLOW),$(PART_SPEF_SLOW),1,$(FLAT)/bad_period/vsa_top.func.sdc,$(FLAT)/bad_period/run) \
	test $$status -eq 1
	grep -q '^FAIL  port_slack' $(FLAT)/bad_period/run/summary.txt

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

# The RTL, and the final netlists of both levels as the flat-timing run
# writes them
RESET_RTL ?= rtl

check-reset-4state: $(FLAT)/netlists/vsa_part.v $(FLAT)/netlists/vsa_top.v
	BUILD=$(CHECKS)/reset_4state/rtl RTL=$(RESET_RTL) scripts/sim_reset_4state.sh
	BUILD=$(CHECKS)/reset_4state/netlist NETLIST="$(FLAT)/netlists/vsa_top.v $(FLAT)/netlists/vsa_part.v" \
	  scripts/sim_reset_4state.sh

# ----------------------------------------------------------------------
# Strict antenna deck
# ----------------------------------------------------------------------

# The kit's deck counts a driver that only a higher metal joins as a
# diode. The copy of 'signoff help closing' counts a diode only where it
# joins the net at or below the layer judged, and a gate up to 220 may
# stand. The check runs on the ECO's GDS, and release 1.3's GDS, whose
# gates reach 261.67, serves as its bad input.
ANTENNA_GDS   ?= $(BUILD)/vsa_top_eco1/8_eco.gds
ANTENNA_LIMIT ?= 220
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

check-antenna-strict:
	mkdir -p $(CHECKS)/antenna
	test -f $(ANTENNA_GDS) || { echo "FAIL  antenna strict: $(ANTENNA_GDS) is missing"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS)/antenna/strict.drc
	grep -q '"d" => diode' $(CHECKS)/antenna/strict.drc
	rm -f $(CHECKS)/antenna/strict.lyrdb
	klayout -b -r $(CHECKS)/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=vsa_top -rd threads=4 \
	  -rd report=$(abspath $(CHECKS))/antenna/strict.lyrdb > $(CHECKS)/antenna/run.log 2>&1
	python3 scripts/antenna_strict.py $(CHECKS)/antenna/strict.lyrdb $(ANTENNA_LIMIT) > $(CHECKS)/antenna/result.txt \
	  || { cat $(CHECKS)/antenna/result.txt; exit 1; }
	cat $(CHECKS)/antenna/result.txt

check-antenna-strict-bad:
	! $(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(BUILD)/vsa_top/7_final.gds CHECKS=$(CHECKS)/antenna_bad
	grep -q '^FAIL  antenna strict: .* [1-9][0-9]* over 220' $(CHECKS)/antenna_bad/antenna/result.txt

.PHONY: check-antenna-strict check-antenna-strict-bad

# ----------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------

OWN_CHECKS := check-scan-shift check-clock-tree check-clock-slew check-utilization check-tm2 flat-timing port-slack \
  check-top-final check-reset-4state

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: $(words $(OWN_CHECKS)) passed"
