# ----------------------------------------------------------------------
# signoff.mk: full build to GDS and every sign-off run
# ----------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-build signoff-part-release signoff-top-build signoff-levels signoff-eco1

# The partition steps run as separate makes, because each reads what the
# one before wrote.
signoff-part-release: check-part-release
	$(MAKE) final-part
	signoff run signoff/vsa_part.toml || echo "vsa_part: sign-off did not pass" >> $(SIGNOFF_DIR)/failed.txt
	$(MAKE) views-part

signoff-top-build:
	$(MAKE) place-top
	$(MAKE) final-top gds-top

signoff-build:
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/failed.txt
	$(MAKE) signoff-part-release
	$(MAKE) check-top-release
	$(MAKE) signoff-top-build

# A failing top step does not stop the next, and the target fails at the
# end.
signoff-levels:
	status=0; \
	test ! -f $(SIGNOFF_DIR)/failed.txt || { cat $(SIGNOFF_DIR)/failed.txt; status=1; }; \
	signoff run signoff/vsa_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ECO 1 on release 1.3's top, its sign-off, and the own checks on its
# database with the sign-off's extraction
ECO1_OWN_VARS := CHECKS=$(BUILD)/checks_eco1 CHECK_TOP_DB=$(BUILD)/vsa_top_eco1/8_eco.odb \
  RESET_RTL=$(BUILD)/vsa_top_eco1/src/rtl \
  TOP_SPEF_SLOW=$(SIGNOFF_DIR)/vsa_top_eco1/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_TYP=$(SIGNOFF_DIR)/vsa_top_eco1/parasitics/typ_1p20V_25C.spef \
  TOP_SPEF_FAST=$(SIGNOFF_DIR)/vsa_top_eco1/parasitics/fast_1p32V_m40C.spef

signoff-eco1:
	status=0; \
	$(MAKE) eco1 gds-eco1 || status=1; \
	signoff run signoff/vsa_top_eco1.toml || status=1; \
	$(MAKE) $(ECO1_OWN_VARS) own-checks || status=1; \
	$(MAKE) $(ECO1_OWN_VARS) check-antenna-strict || status=1; \
	exit $$status

signoff: signoff-build
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status
