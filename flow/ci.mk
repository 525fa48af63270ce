# ----------------------------------------------------------------------
# ci.mk: continuous-integration targets
# ----------------------------------------------------------------------

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-part ci-early-part ci-top ci-early-top

# Function: lock, design rules, every bench run and the mutants
ci-function:
	signoff run signoff/vsa_top.toml --only lock,design,bench,mutants --out $(CI)/function

# Sign-off's constraint and tap checks on the placed partition
ci-early-part: ci-part
	signoff run signoff/vsa_part.toml --early $(PART)/4_place.odb --out $(CI)/early_part

ci: ci-function ci-early-part ci-top
	@echo "ci: function, partition placement and floorplan check, early sign-off passed"
