# ----------------------------------------------------------------------
# release.mk: build-input digest of the released top
# ----------------------------------------------------------------------

# Release 1.3's top is rebuilt exactly from these inputs, and ECO 1 starts
# from its final database. Any change to them fails the sign-off until
# the top is released again.
TOP_INPUTS := $(sort $(wildcard rtl/*.sv) flow/synth.tcl flow/common.tcl flow/repair.tcl flow/ties.tcl \
  flow/antenna.tcl flow/part/scan_replace.tcl $(wildcard flow/top/*.tcl) flow/top.mk \
  scripts/stamp.sh scripts/register_pin.tcl scripts/port_registers.tcl scripts/gds_top.py \
  constraints/vsa_top.func.sdc constraints/vsa_top.shift.sdc \
  signoff/vsa_top.toml signoff/vsa_top.limits.toml)
TOP_RELEASE := signoff/vsa_top.release

.PHONY: top-digest check-top-release check-top-release-bad

top-digest:
	@scripts/part_digest.sh $(RELEASE_ROOT) $(TOP_INPUTS)

check-top-release:
	@digest=$$(scripts/part_digest.sh $(RELEASE_ROOT) $(TOP_INPUTS)); \
	released=$$(sed -n 's/^digest *//p' $(RELEASE_ROOT)/$(TOP_RELEASE)); \
	if [ -z "$$released" ] || [ "$$digest" != "$$released" ]; then \
	  echo "FAIL  top inputs $$digest differ from the release's $${released:-(none)}"; exit 1; \
	fi; \
	echo "ok    top inputs match the release, digest $$digest"

# A copy of the inputs with one tree setting changed must fail.
check-top-release-bad:
	rm -rf $(BUILD)/top_release_bad && mkdir -p $(BUILD)/top_release_bad
	tar cf - $(TOP_INPUTS) $(TOP_RELEASE) | tar xf - -C $(BUILD)/top_release_bad
	echo "# changed" >> $(BUILD)/top_release_bad/flow/top/cts.tcl
	! $(MAKE) --no-print-directory check-top-release RELEASE_ROOT=$(abspath $(BUILD)/top_release_bad)
	@echo "ok    a changed flow script fails the top's release check"
