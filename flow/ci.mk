# ----------------------------------------------------------------------
# ci.mk: continuous-integration targets
# ----------------------------------------------------------------------

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-release ci-intake-reset ci-early-part ci-early-top ci-check-top

# Lock, design, bench, mutants and coverage on the patched copy of the
# sources
ci-function: r17-src
	signoff run signoff/vsa_top_r17.toml --only lock,design,bench,mutants,coverage --out $(CI)/function

# Released build inputs of the partition
ci-release:
	$(MAKE) --no-print-directory check-part-release

# Link reset race on the intake alone, and its bad input
ci-intake-reset:
	$(MAKE) --no-print-directory check-intake-reset check-intake-reset-bad

# Placed partition checks
ci-early-part: ci-part
	signoff run signoff/vsa_part.toml --early $(PART)/4_place.odb --out $(CI)/early_part

# Top netlist constraint checks
ci-early-top: views-part
	$(MAKE) --no-print-directory synth-r17
	signoff run signoff/vsa_top_r17.toml --early $(R17_DIR)/1_synth.v --out $(CI)/early_top

# Top floorplan and clock-gate fault
ci-check-top: views-part
	$(MAKE) --no-print-directory check-r17

ci: ci-release ci-function ci-intake-reset ci-early-part ci-early-top ci-check-top
	@echo "ci: 6 passed, 0 failed"
