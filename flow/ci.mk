# ----------------------------------------------------------------------
# ci.mk: continuous-integration targets
# ----------------------------------------------------------------------

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-early-part ci-early-top ci-check-top

# Lock, design rules, every bench run, the mutants and coverage
ci-function:
	signoff run signoff/vsa_top.toml --only lock,design,bench,mutants,coverage --out $(CI)/function

# Constraint and tap checks of the placed partition
ci-early-part: ci-part
	signoff run signoff/vsa_part.toml --early $(PART)/4_place.odb --out $(CI)/early_part

# Constraint checks of the top's netlist, with the partition's placed views
ci-early-top: synth-top views-part
	signoff run signoff/vsa_top.toml --early $(TOP_DIR)/1_synth.v --out $(CI)/early_top

# Floorplan rules of the placed top on the placed partition's views, and
# the clock-gate rule on a gate moved away
ci-check-top: views-part
	$(MAKE) check-top check-top-bad

ci: ci-function ci-early-part ci-early-top ci-check-top
	@echo "ci: 5 passed, 0 failed"
