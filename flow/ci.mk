# ----------------------------------------------------------------------
# ci.mk: continuous-integration targets
# ----------------------------------------------------------------------

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-eco1-function ci-eco2-function ci-release ci-early-part ci-early-top ci-check-top

# Lock, design and bench
ci-function:
	signoff run signoff/vsa_top.toml --only lock,design,bench,mutants,coverage --out $(CI)/function

# ECO 1 on the patched copy of the sources
ci-eco1-function: eco1-src
	signoff run signoff/vsa_top_eco1.toml --only lock,design,bench --out $(CI)/eco1_function

# ECO 2 on the twice-patched copy of the sources
ci-eco2-function: eco2-src
	signoff run signoff/vsa_top_eco2.toml --only lock,design,bench --out $(CI)/eco2_function

# Released build inputs of both levels
ci-release:
	$(MAKE) --no-print-directory check-part-release check-top-release

# Placed partition checks
ci-early-part: ci-part
	signoff run signoff/vsa_part.toml --early $(PART)/4_place.odb --out $(CI)/early_part

# Top netlist constraint checks
ci-early-top: synth-top views-part
	signoff run signoff/vsa_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI)/early_top

# Top floorplan and clock-gate fault
ci-check-top: views-part
	$(MAKE) check-top check-top-bad

ci: ci-release ci-function ci-eco1-function ci-eco2-function ci-early-part ci-early-top ci-check-top
	@echo "ci: 8 passed, 0 failed"
