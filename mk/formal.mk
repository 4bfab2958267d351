EQUIV_WORK ?= build/formal/eco1_equiv
EQUIV_JOBS ?= 4

.PHONY: check-eco1-equiv check-eco1-equiv-bad

# frozen RTL against the RTL with eco/eco1.patch, cpr_cordic and cpr_wiener
check-eco1-equiv:
	scripts/eco1_equiv.sh --jobs $(EQUIV_JOBS) --out $(EQUIV_WORK)

# Each recipe applies on top of eco/eco1.patch and must end in EQUIV FAIL.
# An ERROR verdict or a pass means that the check no longer sees the fault.
check-eco1-equiv-bad:
	@mkdir -p $(EQUIV_WORK)_bad
	@cases="$(wildcard tests/cases/equiv_bad_*.patch)"; \
	[ -n "$$cases" ] || { echo "no tests/cases/equiv_bad_*.patch recipes"; exit 1; }; \
	for case in $$cases; do \
		name=$$(basename $$case .patch); \
		log=$(EQUIV_WORK)_bad/$$name.log; \
		if scripts/eco1_equiv.sh --bad $$case --jobs $(EQUIV_JOBS) --out $(EQUIV_WORK)_bad/$$name > $$log 2>&1; then \
			echo "$$case: the check passed a bad input, see $$log"; exit 1; \
		fi; \
		echo "$$case: $$(tail -n 1 $$log)"; \
		tail -n 1 $$log | grep -q "^EQUIV FAIL" || { echo "$$case: the check broke instead of failing, see $$log"; exit 1; }; \
	done
