GATING_WORK ?= build/checks/gating
GATING_JOBS ?= 2

.PHONY: check-gating check-gating-bad

# clock-gate enables of the RTL against the specification
check-gating:
	scripts/gating_check.sh --jobs $(GATING_JOBS) --out $(GATING_WORK)

# Each recipe must end in GATING FAIL. An ERROR verdict or a pass means that
# the check no longer sees the fault.
check-gating-bad:
	@mkdir -p $(GATING_WORK)/bad
	@cases="$(wildcard tests/cases/gating_bad_*)"; \
	[ -n "$$cases" ] || { echo "no tests/cases/gating_bad_* recipes"; exit 1; }; \
	for case in $$cases; do \
		name=$$(basename $${case%.*}); \
		log=$(GATING_WORK)/bad/$$name.log; \
		if scripts/gating_check.sh --bad $$case --jobs $(GATING_JOBS) --out $(GATING_WORK)/bad/$$name > $$log 2>&1; then \
			echo "$$case: the check passed a bad input, see $$log"; exit 1; \
		fi; \
		echo "$$case: $$(tail -n 1 $$log)"; \
		tail -n 1 $$log | grep -q "^GATING FAIL" || { echo "$$case: the check broke instead of failing, see $$log"; exit 1; }; \
	done
