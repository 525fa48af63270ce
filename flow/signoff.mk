# ----------------------------------------------------------------------
# signoff.mk: full build to GDS and every sign-off run
# ----------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-build signoff-part-release signoff-top-build signoff-levels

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
	$(MAKE) signoff-top-build

# A failing top step does not stop the next, and the target fails at the
# end.
signoff-levels:
	status=0; \
	test ! -f $(SIGNOFF_DIR)/failed.txt || { cat $(SIGNOFF_DIR)/failed.txt; status=1; }; \
	signoff run signoff/vsa_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff: signoff-build
	$(MAKE) signoff-levels
