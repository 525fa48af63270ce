# ----------------------------------------------------------------------
# signoff.mk: every level to GDS and its sign-off in one run
# ----------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_LOG := $(SIGNOFF_DIR)/logs

.PHONY: signoff signoff-part-level signoff-top-level signoff-eco1-level signoff-spare-level signoff-eco2-level
.PHONY: signoff-r17-level signoff-r17-spare-level

# ----------------------------------------------------------------------
# One level's sign-off and own checks
# ----------------------------------------------------------------------

# Each recipe runs the command and every own check even after a failure,
# and fails at its end.
signoff-part-level:
	status=0; \
	signoff run signoff/vsa_part.toml || status=1; \
	exit $$status

signoff-top-level:
	status=0; \
	signoff run signoff/vsa_top.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ECO 1's database with the sign-off's extraction
ECO1_OWN_VARS := CHECKS=$(BUILD)/checks_eco1 CHECK_TOP_DB=$(BUILD)/vsa_top_eco1/8_eco.odb \
  RESET_RTL=$(BUILD)/vsa_top_eco1/src/rtl \
  TOP_SPEF_SLOW=$(SIGNOFF_DIR)/vsa_top_eco1/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_TYP=$(SIGNOFF_DIR)/vsa_top_eco1/parasitics/typ_1p20V_25C.spef \
  TOP_SPEF_FAST=$(SIGNOFF_DIR)/vsa_top_eco1/parasitics/fast_1p32V_m40C.spef

signoff-eco1-level:
	status=0; \
	signoff run signoff/vsa_top_eco1.toml || status=1; \
	$(MAKE) --no-print-directory $(ECO1_OWN_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(ECO1_OWN_VARS) check-antenna-strict || status=1; \
	exit $$status

# The spare database, with the spare plan's own check beside the others
SPARE_OWN_VARS := CHECKS=$(BUILD)/checks_spare CHECK_TOP_DB=$(BUILD)/vsa_top_spare/8_spare.odb \
  RESET_RTL=$(BUILD)/vsa_top_eco1/src/rtl ANTENNA_GDS=$(BUILD)/vsa_top_spare/8_spare.gds \
  TOP_SPEF_SLOW=$(SIGNOFF_DIR)/vsa_top_spare/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_TYP=$(SIGNOFF_DIR)/vsa_top_spare/parasitics/typ_1p20V_25C.spef \
  TOP_SPEF_FAST=$(SIGNOFF_DIR)/vsa_top_spare/parasitics/fast_1p32V_m40C.spef

signoff-spare-level:
	status=0; \
	signoff run signoff/vsa_top_spare.toml || status=1; \
	$(MAKE) --no-print-directory $(SPARE_OWN_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(SPARE_OWN_VARS) check-antenna-strict check-spares || status=1; \
	exit $$status

# ECO 2's database, with the spares that it used counted out of the spare
# check, and its GDS against release 1.5's on every layer outside the
# derived masks
ECO2_OWN_VARS := CHECKS=$(BUILD)/checks_eco2 CHECK_TOP_DB=$(BUILD)/vsa_top_eco2/8_eco.odb \
  RESET_RTL=$(BUILD)/vsa_top_eco2/src/rtl ANTENNA_GDS=$(BUILD)/vsa_top_eco2/8_eco.gds \
  USED_SPARES=$(BUILD)/vsa_top_eco2/8_eco_spares_used.txt \
  TOP_SPEF_SLOW=$(SIGNOFF_DIR)/vsa_top_eco2/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_TYP=$(SIGNOFF_DIR)/vsa_top_eco2/parasitics/typ_1p20V_25C.spef \
  TOP_SPEF_FAST=$(SIGNOFF_DIR)/vsa_top_eco2/parasitics/fast_1p32V_m40C.spef

signoff-eco2-level:
	status=0; \
	signoff run signoff/vsa_top_eco2.toml || status=1; \
	$(MAKE) --no-print-directory $(ECO2_OWN_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(ECO2_OWN_VARS) check-antenna-strict check-spares check-spares-used-bad || status=1; \
	$(MAKE) --no-print-directory check-gds-xor check-gds-xor-bad || status=1; \
	exit $$status

# Release 1.7's top and its spare database, each with the sign-off's
# extraction
R17_OWN_VARS := CHECKS=$(BUILD)/checks_r17 CHECK_TOP_DB=$(BUILD)/vsa_top_r17/7_final.odb \
  RESET_RTL=$(BUILD)/vsa_top_r17/src/rtl ANTENNA_GDS=$(BUILD)/vsa_top_r17/7_final.gds \
  TOP_SPEF_SLOW=$(SIGNOFF_DIR)/vsa_top_r17/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_TYP=$(SIGNOFF_DIR)/vsa_top_r17/parasitics/typ_1p20V_25C.spef \
  TOP_SPEF_FAST=$(SIGNOFF_DIR)/vsa_top_r17/parasitics/fast_1p32V_m40C.spef

signoff-r17-level:
	status=0; \
	signoff run signoff/vsa_top_r17.toml || status=1; \
	$(MAKE) --no-print-directory $(R17_OWN_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(R17_OWN_VARS) check-antenna-strict || status=1; \
	$(MAKE) --no-print-directory check-intake-reset check-intake-reset-bad || status=1; \
	exit $$status

R17_SPARE_OWN_VARS := CHECKS=$(BUILD)/checks_r17_spare CHECK_TOP_DB=$(BUILD)/vsa_top_r17_spare/8_spare.odb \
  RESET_RTL=$(BUILD)/vsa_top_r17/src/rtl ANTENNA_GDS=$(BUILD)/vsa_top_r17_spare/8_spare.gds \
  TOP_SPEF_SLOW=$(SIGNOFF_DIR)/vsa_top_r17_spare/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_TYP=$(SIGNOFF_DIR)/vsa_top_r17_spare/parasitics/typ_1p20V_25C.spef \
  TOP_SPEF_FAST=$(SIGNOFF_DIR)/vsa_top_r17_spare/parasitics/fast_1p32V_m40C.spef

signoff-r17-spare-level:
	status=0; \
	signoff run signoff/vsa_top_r17_spare.toml || status=1; \
	$(MAKE) --no-print-directory $(R17_SPARE_OWN_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(R17_SPARE_OWN_VARS) check-antenna-strict check-spares check-spares-bad || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------

# The build stages run in order, and each finished top level's sign-off
# and own checks run beside the next stage, with its log in
# $(SIGNOFF_LOG). The partition's sign-off runs before its timing views,
# which are timed on the sign-off's extraction. A level that fails does
# not stop the other, and the target fails at the end. A failed build
# stage stops the run once the level already started has ended, since
# the spare stage starts from the top's database. Release 1.3's top and
# the ECO levels of releases 1.4 to 1.6 are no longer built here (their
# targets stay in eco.mk, eco2.mk and above).
define level_in_background
	( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOG)/$(1).log 2>&1 \
	  && echo "$(1): passed" || echo "$(1): FAILED, see $(SIGNOFF_LOG)/$(1).log" ) >> $(SIGNOFF_LOG)/levels.txt &
endef

signoff:
	rm -rf $(SIGNOFF_LOG)
	mkdir -p $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory check-part-release
	$(MAKE) final-part
	$(MAKE) --no-print-directory signoff-part-level > $(SIGNOFF_LOG)/signoff-part-level.log 2>&1 \
	  && echo "signoff-part-level: passed" >> $(SIGNOFF_LOG)/levels.txt \
	  || echo "signoff-part-level: FAILED, see $(SIGNOFF_LOG)/signoff-part-level.log" >> $(SIGNOFF_LOG)/levels.txt
	$(MAKE) views-part
	$(MAKE) place-r17
	$(MAKE) gds-r17
	$(call level_in_background,signoff-r17-level) \
	$(MAKE) gds-spares-r17 || { wait; exit 1; }; \
	$(call level_in_background,signoff-r17-spare-level) \
	wait; \
	sort $(SIGNOFF_LOG)/levels.txt; \
	test $$(grep -c ': passed$$' $(SIGNOFF_LOG)/levels.txt) -eq 3
	@echo "signoff: vsa_part, vsa_top_r17 and vsa_top_r17_spare passed with their own checks"
