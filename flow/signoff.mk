# ----------------------------------------------------------------------
# signoff.mk: every level to GDS and its sign-off in one run
# ----------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_LOG := $(SIGNOFF_DIR)/logs

.PHONY: signoff signoff-part-level signoff-top-level signoff-eco1-level signoff-spare-level signoff-eco2-level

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

# ----------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------

# The build stages run in order, and each finished top level's sign-off
# and own checks run beside the next stages, with its log in
# $(SIGNOFF_LOG). The partition's sign-off runs before its timing views,
# which are timed on the sign-off's extraction. A level that fails does
# not stop the others, and the target fails at the end. A failed build
# stage stops the run once the levels already started have ended, since
# every later level starts from its database.
define level_in_background
	( $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOG)/$(1).log 2>&1 \
	  && echo "$(1): passed" || echo "$(1): FAILED, see $(SIGNOFF_LOG)/$(1).log" ) >> $(SIGNOFF_LOG)/levels.txt &
endef

signoff:
	rm -rf $(SIGNOFF_LOG)
	mkdir -p $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory check-part-release check-top-release
	$(MAKE) final-part
	$(MAKE) --no-print-directory signoff-part-level > $(SIGNOFF_LOG)/signoff-part-level.log 2>&1 \
	  && echo "signoff-part-level: passed" >> $(SIGNOFF_LOG)/levels.txt \
	  || echo "signoff-part-level: FAILED, see $(SIGNOFF_LOG)/signoff-part-level.log" >> $(SIGNOFF_LOG)/levels.txt
	$(MAKE) views-part
	$(MAKE) place-top
	$(MAKE) final-top gds-top
	$(call level_in_background,signoff-top-level) \
	$(MAKE) eco1 gds-eco1 || { wait; exit 1; }; \
	$(call level_in_background,signoff-eco1-level) \
	$(MAKE) spares gds-spares || { wait; exit 1; }; \
	$(call level_in_background,signoff-spare-level) \
	$(MAKE) eco2 gds-eco2 synth-eco2 || { wait; exit 1; }; \
	$(call level_in_background,signoff-eco2-level) \
	wait; \
	sort $(SIGNOFF_LOG)/levels.txt; \
	test $$(grep -c ': passed$$' $(SIGNOFF_LOG)/levels.txt) -eq 5
	@echo "signoff: vsa_part, vsa_top, vsa_top_eco1, vsa_top_spare and vsa_top_eco2 passed with their own checks"
