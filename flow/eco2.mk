# ----------------------------------------------------------------------
# eco2.mk: ECO 2 sources and synthesis
# ----------------------------------------------------------------------

ECO2_DIR     := $(BUILD)/vsa_top_eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_STAMP   := $(ECO2_DIR)/stamps
ECO2_PATCHES := $(sort $(wildcard eco/eco1_*.patch)) $(sort $(wildcard eco/eco2_*.patch))
ECO2_TREES   := rtl tb model tests

# ----------------------------------------------------------------------
# Twice-patched copy of the sources
# ----------------------------------------------------------------------

# ECO 2's patches apply on top of ECO 1's, in that order
$(ECO2_STAMP)/src: FORCE
	@scripts/stamp.sh $@ $(sort $(shell find $(ECO2_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*')) $(ECO2_PATCHES)

$(ECO2_SRC)/applied: $(ECO2_STAMP)/src
	rm -rf $(ECO2_SRC) $(ECO2_SRC).partial
	mkdir -p $(ECO2_SRC).partial
	cp -R $(ECO2_TREES) $(ECO2_SRC).partial/
	find $(ECO2_SRC).partial -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC).partial < $$patch || exit 1; \
	done
	ls $(ECO2_PATCHES) > $(ECO2_SRC).partial/applied
	mv $(ECO2_SRC).partial $(ECO2_SRC)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))

$(ECO2_STAMP)/synth: $(ECO2_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(ECO2_RTL) flow/synth.tcl

$(ECO2_DIR)/1_synth.v: $(ECO2_STAMP)/synth
	mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	DESIGN=vsa_top STAGE_DIR=$(ECO2_DIR) RTL_FILES="$(abspath $(ECO2_RTL))" \
	  yosys -c flow/synth.tcl > $(ECO2_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/1_synth.log; exit 1; }

.PHONY: synth-eco2
synth-eco2: $(ECO2_DIR)/1_synth.v
