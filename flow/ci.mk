# ----------------------------------------------------------------------
# ci.mk: continuous-integration targets
# ----------------------------------------------------------------------

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-early-part ci-early-top ci-check-top

# Lock, design and bench
ci-function:
	signoff run signoff/vsa_top.toml --only lock,design,bench,mutants,coverage --out $(CI)/function

# Placed partition checks
ci-early-part: ci-part
	signoff run signoff/vsa_part.toml --early $(PART)/4_place.odb --out $(CI)/early_part

# Top netlist constraint checks
ci-early-top: synth-top views-part
	signoff run signoff/vsa_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI)/early_top

# Top floorplan and clock-gate fault
ci-check-top: views-part
	$(MAKE) check-top check-top-bad

ci: ci-function ci-early-part ci-early-top ci-check-top
	@echo "ci: 5 passed, 0 failed"
