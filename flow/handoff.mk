# ----------------------------------------------------------------------
# handoff.mk: views handed over to chip integration
# ----------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff.partial
HANDOFF_BAD     := $(BUILD)/handoff_bad
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_FLAT    := $(BUILD)/checks_r17_spare/timing

# Release 1.7 hands over its top with the spare clusters. The top is laid
# out again, so every mask differs from release 1.6's.
HANDOFF_TOP      := $(BUILD)/vsa_top_r17_spare
HANDOFF_TOP_STEM := $(HANDOFF_TOP)/8_spare
HANDOFF_TOP_SO   := $(HANDOFF_SIGNOFF)/vsa_top_r17_spare
HANDOFF_MAP     := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# View corners and sign-off SPEFs
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_RUNS    := func_slow func_fast shift_slow shift_fast

.PHONY: handoff handoff-check-bad handoff-no-final

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The partition's LEF and Liberty come from its own view rule, so a flow
# change rebuilds the partition first. Before the final database exists
# that rule writes them from the placement, and those are never handed over.
HANDOFF_PART := $(if $(wildcard $(PART)/7_final.odb),$(PART)/views/vsa_part.lef $(PART)/7_final.gds,handoff-no-final)

handoff-no-final:
	@echo "$(PART)/7_final.odb is missing: build the partition (make final-part) and run its sign-off first"
	@exit 1

# Output newer than its source
define handoff_after
	[[ -f $(1) && -f $(2) && ! $(2) -nt $(1) ]] || { echo "$(1) is missing or older than $(2)"; exit 1; }
endef

# The handed-over Liberty declares VDD and VSS as pg_pin groups under a
# voltage map, because write_timing_model writes them as plain input pins.
# The flow's own views keep them as written.
define handoff_pg_pins
	awk '/^ *nom_voltage *:/ { print; voltage = $$3; sub(/;$$/, "", voltage); \
	    print "  voltage_map (VDD, " voltage ");"; print "  voltage_map (VSS, 0.0);"; maps++; next } \
	  /^ *pin\("(VDD|VSS)"\) *\{ *$$/ { name = index($$0, "VDD") ? "VDD" : "VSS"; \
	    print "    pg_pin(\"" name "\") {"; print "      voltage_name : " name ";"; \
	    print "      pg_type : " (name == "VDD" ? "primary_power" : "primary_ground") ";"; print "    }"; \
	    depth = 1; supplies++; next } \
	  depth { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); next } \
	  { print } \
	  END { exit !(maps == 1 && supplies == 2) }' $(1) > $(2)
endef

# View check (LEF, GDS, Liberty folder, report)
define handoff_check
	$(PYTHON_EXE) scripts/check_views.py --cell vsa_part --lef $(1) --gds $(2) \
	  --map $(HANDOFF_MAP) --supply-layer TopMetal1 \
	  $(foreach corner,$(PART_CORNERS),--lib $(3)/vsa_part_$(corner).lib) --report $(4)
endef

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# The folder is built under another name and renamed after the view check,
# so a failed run never leaves a complete-looking one.
handoff: $(HANDOFF_PART)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/vsa_part $(HANDOFF_WORK)/vsa_top $(HANDOFF_WORK)/flat_timing

# Later sign-off results
	$(call handoff_after,$(HANDOFF_TOP_STEM).gds,$(PART)/7_final.gds)
	for pair in $(HANDOFF_CORNERS); do \
	  $(call handoff_after,$(HANDOFF_SIGNOFF)/vsa_part/parasitics/$${pair#*:}.spef,$(PART)/7_final.odb); \
	  $(call handoff_after,$(HANDOFF_TOP_SO)/parasitics/$${pair#*:}.spef,$(HANDOFF_TOP_STEM).odb); \
	done
	for run in $(HANDOFF_RUNS); do \
	  $(call handoff_after,$(HANDOFF_FLAT)/$$run/summary.txt,$(PART)/7_final.odb); \
	  $(call handoff_after,$(HANDOFF_FLAT)/$$run/summary.txt,$(HANDOFF_TOP_STEM).odb); \
	done

# Partition
#
# write_timing_model gives clk its insertion delay as min and max
# clock_tree_path arcs without the SDC's derates, and the view check
# requires both. The register mean and port offsets at slow go beside the
# views (vsa_part_slow.ports).
	cp $(PART)/7_final.gds $(HANDOFF_WORK)/vsa_part/vsa_part.gds
	$(call handoff_after,$(PART)/views/vsa_part_slow.ports,$(PART)/7_final.odb)
	cp $(PART)/views/vsa_part_slow.ports $(HANDOFF_WORK)/vsa_part/vsa_part_slow.ports
	cp $(PART)/views/vsa_part.lef $(HANDOFF_WORK)/vsa_part/vsa_part.lef
	for corner in $(PART_CORNERS); do \
	  $(call handoff_pg_pins,$(PART)/views/vsa_part_$$corner.lib,$(HANDOFF_WORK)/vsa_part/vsa_part_$$corner.lib); \
	  cp $(PART)/views/vsa_part_$$corner.clock $(HANDOFF_WORK)/vsa_part/vsa_part_$$corner.clock; \
	done
	cp $(PART)/7_final.v $(HANDOFF_WORK)/vsa_part/vsa_part.v
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SIGNOFF)/vsa_part/parasitics/$${pair#*:}.spef $(HANDOFF_WORK)/vsa_part/vsa_part_$${pair%%:*}.spef; \
	done
	cp constraints/vsa_part.func.sdc constraints/vsa_part.shift.sdc $(HANDOFF_WORK)/vsa_part/

# Top
	cp $(HANDOFF_TOP_STEM).gds $(HANDOFF_WORK)/vsa_top/vsa_top.gds
	cp $(HANDOFF_TOP_STEM).v $(HANDOFF_WORK)/vsa_top/vsa_top.v
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_SO)/parasitics/$${pair#*:}.spef $(HANDOFF_WORK)/vsa_top/vsa_top_$${pair%%:*}.spef; \
	done
	cp constraints/vsa_top.func.sdc constraints/vsa_top.shift.sdc $(HANDOFF_WORK)/vsa_top/

# Port budgets and budget record
	awk 'NR > 1 { if ($$0 ~ /^=+$$/ && last ~ /^[0-9]+ /) { if (inside) { inside = 0; exit } inside = last ~ / Port budgets$$/ } \
	  if (inside) print last } { last = $$0 } END { if (inside) print last }' doc/spec.rst > $(HANDOFF_WORK)/budget_record.rst
	grep -q '^[0-9.]* Budget record$$' $(HANDOFF_WORK)/budget_record.rst

# Only a complete flat run goes, with its verdict, never an estimate.
	for run in $(HANDOFF_RUNS); do \
	  verdict=$$(grep '^flat timing ' $(HANDOFF_FLAT)/$$run/summary.txt || true); \
	  case "$$verdict" in \
	    "flat timing $${run%_*} $${run#*_}: PASS" | "flat timing $${run%_*} $${run#*_}: FAIL") echo "$$verdict" ;; \
	    *) echo "$(HANDOFF_FLAT)/$$run/summary.txt has no sign-off verdict: '$$verdict'"; exit 1 ;; \
	  esac; \
	  cp -RL $(HANDOFF_FLAT)/$$run $(HANDOFF_WORK)/flat_timing/$$run; \
	done

# View check and checksums
	$(call handoff_check,$(HANDOFF_WORK)/vsa_part/vsa_part.lef,$(HANDOFF_WORK)/vsa_part/vsa_part.gds,\
	  $(HANDOFF_WORK)/vsa_part,$(HANDOFF_WORK)/check_views.txt)
	cd $(HANDOFF_WORK) && find . -type f ! -name MD5SUMS -printf '%P\n' | sort | xargs md5sum > MD5SUMS
	mv $(HANDOFF_WORK) $(HANDOFF)
	@echo "handoff: $$(wc -l < $(HANDOFF)/MD5SUMS) files in $(HANDOFF)"

# ----------------------------------------------------------------------
# View check on faulty views
# ----------------------------------------------------------------------

# The unchanged LEF must pass, and a copy with bc_addr[0] renamed and one
# with bc_addr[1] moved 0.48 um east must each fail.
handoff-check-bad: $(HANDOFF_PART)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for corner in $(PART_CORNERS); do \
	  $(call handoff_pg_pins,$(PART)/views/vsa_part_$$corner.lib,$(HANDOFF_BAD)/vsa_part_$$corner.lib); \
	done
	$(call handoff_check,$(PART)/views/vsa_part.lef,$(PART)/7_final.gds,$(HANDOFF_BAD),$(HANDOFF_BAD)/unchanged.txt)

	sed 's/bc_addr\[0\]/bc_adr[0]/' $(PART)/views/vsa_part.lef > $(HANDOFF_BAD)/renamed.lef
	! cmp -s $(PART)/views/vsa_part.lef $(HANDOFF_BAD)/renamed.lef
	! $(call handoff_check,$(HANDOFF_BAD)/renamed.lef,$(PART)/7_final.gds,$(HANDOFF_BAD),$(HANDOFF_BAD)/renamed.txt)
	grep -q '^FAIL  pin labels' $(HANDOFF_BAD)/renamed.txt
	grep -q '^FAIL  pins vsa_part_slow.lib' $(HANDOFF_BAD)/renamed.txt

	awk '/^ *PIN bc_addr\[1\]$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48 } \
	  /^ *END bc_addr\[1\]$$/ { inside = 0 } { print }' $(PART)/views/vsa_part.lef > $(HANDOFF_BAD)/moved.lef
	! cmp -s $(PART)/views/vsa_part.lef $(HANDOFF_BAD)/moved.lef
	! $(call handoff_check,$(HANDOFF_BAD)/moved.lef,$(PART)/7_final.gds,$(HANDOFF_BAD),$(HANDOFF_BAD)/moved.txt)
	grep -q '^FAIL  pin shapes' $(HANDOFF_BAD)/moved.txt
