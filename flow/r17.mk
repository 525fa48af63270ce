# ----------------------------------------------------------------------
# r17.mk: release 1.7's top, laid out from the patched sources
# ----------------------------------------------------------------------

R17_DIR     := $(BUILD)/vsa_top_r17
R17_SRC     := $(R17_DIR)/src
R17_STAMP   := $(R17_DIR)/stamps
R17_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch)) $(sort $(wildcard eco/r17_*.patch))
R17_TREES   := rtl tb model tests

# ----------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------

# Release 1.3's sources with the patches of releases 1.4, 1.6 and 1.7, in
# that order
$(R17_STAMP)/src: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find $(R17_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*')) $(R17_PATCHES)

$(R17_SRC)/applied: $(R17_STAMP)/src
	rm -rf $(R17_SRC) $(R17_SRC).partial
	mkdir -p $(R17_SRC).partial
	cp -R $(R17_TREES) $(R17_SRC).partial/
	find $(R17_SRC).partial -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(R17_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(R17_SRC).partial < $$patch || exit 1; \
	done
	ls $(R17_PATCHES) > $(R17_SRC).partial/applied
	mv $(R17_SRC).partial $(R17_SRC)

.PHONY: r17-src
r17-src: $(R17_SRC)/applied

# ----------------------------------------------------------------------
# Top flow on the patched sources
# ----------------------------------------------------------------------

# The top flow of top.mk, in the level's own folder and on its sources
R17_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(R17_DIR) TOP_RTL="$$(echo $(R17_SRC)/rtl/*.sv)"

.PHONY: synth-r17 place-r17 check-r17 final-r17 gds-r17

synth-r17: $(R17_SRC)/applied
	$(R17_MAKE) synth-top

place-r17: $(R17_SRC)/applied
	$(R17_MAKE) place-top check-top

check-r17: $(R17_SRC)/applied
	$(R17_MAKE) check-top check-top-bad

final-r17: $(R17_SRC)/applied
	$(R17_MAKE) final-top

gds-r17: $(R17_SRC)/applied
	$(R17_MAKE) final-top gds-top

# ----------------------------------------------------------------------
# Spare cells on the routed top
# ----------------------------------------------------------------------

# The spare stage of spares.mk, started from this level's final database,
# which the same run builds
R17_SPARE_DIR  := $(BUILD)/vsa_top_r17_spare
R17_SPARE_MAKE := $(MAKE) --no-print-directory SPARE_DIR=$(R17_SPARE_DIR) SPARE_FROM=$(R17_DIR)/7_final SPARE_RELEASE=

.PHONY: spares-r17 gds-spares-r17

spares-r17: $(R17_SRC)/applied
	$(R17_SPARE_MAKE) spares

gds-spares-r17: $(R17_SRC)/applied
	$(R17_SPARE_MAKE) spares gds-spares

# ----------------------------------------------------------------------
# Link reset on the intake alone
# ----------------------------------------------------------------------

# The race of a link reset just ahead of a FIFO write edge, emulated on
# the intake alone. Release 1.6's intake, whose write pointer then takes
# a mixed value, is the bad input and must fail.
.PHONY: check-intake-reset check-intake-reset-bad

check-intake-reset: $(R17_SRC)/applied
	mkdir -p $(R17_DIR)/intake_reset
	BUILD=$(abspath $(R17_DIR))/intake_reset/mended sh $(R17_SRC)/tests/run_intake_reset.sh $(R17_SRC)/rtl \
	  > $(R17_DIR)/intake_reset/mended.txt 2>&1 || { tail -20 $(R17_DIR)/intake_reset/mended.txt; exit 1; }
	grep -h '^INTAKE RESET' $(R17_DIR)/intake_reset/mended.txt

check-intake-reset-bad: $(R17_SRC)/applied eco2-src
	mkdir -p $(R17_DIR)/intake_reset
	! BUILD=$(abspath $(R17_DIR))/intake_reset/release16 sh $(R17_SRC)/tests/run_intake_reset.sh $(ECO2_SRC)/rtl \
	  > $(R17_DIR)/intake_reset/release16.txt 2>&1
	grep -q '^INTAKE RESET FAIL' $(R17_DIR)/intake_reset/release16.txt
	grep -m 1 'link_error' $(R17_DIR)/intake_reset/release16.txt
	@echo "ok    release 1.6's intake fails the link reset test"
