# ----------------------------------------------------------------------
# signoff.mk: full build to GDS and every sign-off run
# ----------------------------------------------------------------------

SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-build signoff-levels

# Each step is a make of its own, because the partition's views are
# taken from its final database only once that database exists.
signoff-build:
	$(MAKE) final-part
	$(MAKE) views-part
	$(MAKE) place-top
	$(MAKE) final-top gds-top

# Both levels whole, the partition first, then the project's own checks.
# A failing level does not stop the next, and the target fails at the end.
signoff-levels:
	status=0; \
	signoff run signoff/vsa_part.toml || status=1; \
	signoff run signoff/vsa_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff: signoff-build
	$(MAKE) signoff-levels
