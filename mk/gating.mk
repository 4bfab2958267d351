GATING_WORK ?= build/checks/gating
GATING_JOBS ?= 2

.PHONY: check-gating check-gating-bad

# Clock-gate enables against the specification. The frozen RTL is judged by
# the release 1.0 rule and the RTL with eco/eco1.patch by the eco1 rule,
# because make still builds the release database from the frozen RTL.
check-gating:
	scripts/gating_check.sh --design frozen --jobs $(GATING_JOBS) --out $(GATING_WORK)/frozen
	scripts/gating_check.sh --design eco1 --jobs $(GATING_JOBS) --out $(GATING_WORK)/eco1

# Each recipe applies on top of eco/eco1.patch and must end in GATING FAIL.
# An ERROR verdict or a pass means that the check no longer sees the fault.
check-gating-bad:
	@mkdir -p $(GATING_WORK)/bad
	@cases="$(wildcard tests/cases/gating_bad_*)"; \
	[ -n "$$cases" ] || { echo "no tests/cases/gating_bad_* recipes"; exit 1; }; \
	for case in $$cases; do \
		name=$$(basename $${case%.*}); \
		log=$(GATING_WORK)/bad/$$name.log; \
		if scripts/gating_check.sh --design eco1 --bad $$case --jobs $(GATING_JOBS) --out $(GATING_WORK)/bad/$$name > $$log 2>&1; then \
			echo "$$case: the check passed a bad input, see $$log"; exit 1; \
		fi; \
		echo "$$case: $$(tail -n 1 $$log)"; \
		tail -n 1 $$log | grep -q "^GATING FAIL" || { echo "$$case: the check broke instead of failing, see $$log"; exit 1; }; \
	done
