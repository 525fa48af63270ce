# ----------------------------------------------------------------------
# formal.mk: property proofs on the released RTL
# ----------------------------------------------------------------------

FORMAL := $(BUILD)/formal

# Sources are linked into the run folders, so every proof reads the
# released files themselves.
FORMAL_SBY := sby --link -f --sequential

.PHONY: formal-forward formal-forward-bad

# ----------------------------------------------------------------------
# Read forwarding in vsa_ahb
# ----------------------------------------------------------------------

formal-forward:
	mkdir -p $(FORMAL)
	$(FORMAL_SBY) --prefix $(FORMAL)/ahb_forward formal/ahb_forward.sby pdr kind traffic > $(FORMAL)/ahb_forward.log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(FORMAL)/ahb_forward.log; exit 1; }
	for task in pdr kind traffic; do \
	  grep -q '^PASS' $(FORMAL)/ahb_forward_$$task/status || { echo "FAIL  ahb_forward $$task"; exit 1; }; \
	  echo "PASS  ahb_forward $$task"; \
	done

# Seeded fault, the hready rule dropped, which must give a counterexample
formal-forward-bad:
	mkdir -p $(FORMAL)
	! $(FORMAL_SBY) --prefix $(FORMAL)/ahb_forward formal/ahb_forward.sby dropped > $(FORMAL)/ahb_forward_bad.log 2>&1
	grep -E 'failed assertion|DONE' $(FORMAL)/ahb_forward_bad.log
	grep -q '^FAIL' $(FORMAL)/ahb_forward_dropped/status
	test -s $(FORMAL)/ahb_forward_dropped/engine_0/trace.vcd
