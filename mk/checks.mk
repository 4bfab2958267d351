CHECK_RESULTS ?= build/flow/results/asap7/cpr/base
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
# extracted parasitics with the final database, estimated with any other
CHECK_SPEF ?= $(if $(filter %/6_final.odb,$(CHECK_ODB)),$(dir $(CHECK_ODB))6_final.spef)
CHECK_WORK := build/checks

.PHONY: checks checks-bad check-scan check-scan-bad check-power check-power-bad check-power-rank check-share check-share-bad

checks: check-scan check-power check-share

checks-bad: check-scan-bad check-power-bad check-share-bad

# Each bad case must end in its check's FAIL verdict. An ERROR verdict or a
# pass means that the check no longer sees the fault.
define expect_fail
	@mkdir -p $(CHECK_WORK)/bad
	@for case in $(2); do \
		log=$(CHECK_WORK)/bad/$$(basename $$case .tcl).log; \
		if $(1) > $$log 2>&1; then \
			echo "$$case: the check passed a bad input, see $$log"; exit 1; \
		fi; \
		grep -E "^$(3) FAIL" $$log || { echo "$$case: the check broke instead of failing, see $$log"; exit 1; }; \
	done
endef

# scan shift through every chain
check-scan:
	scripts/scan_shift.sh --odb $(CHECK_ODB) --out $(CHECK_WORK)/scan

check-scan-bad:
	$(call expect_fail,scripts/scan_shift.sh --odb $(CHECK_ODB) --case $$case --out $(CHECK_WORK)/bad/scan,$(wildcard tests/cases/scan_*.tcl),SCAN)

# standard-cell power at idle and partial load against full load
# Partial load is judged at every WINDOW from 1 to 16 and in the testbench's
# partial run, twenty loads in all. Each job simulates one load and then reads
# its power in at most 1.5 GB, so ten jobs take the loads in two rounds.
CHECK_JOBS ?= 10
CHECK_POWER = python3 scripts/power_ratio.py --odb $(CHECK_ODB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --jobs $(CHECK_JOBS)
CHECK_POWER_OUT ?= $(CHECK_WORK)/power

check-power:
	$(CHECK_POWER) --out $(CHECK_POWER_OUT)

check-power-bad:
	$(call expect_fail,$(CHECK_POWER) --case $$case --out $(CHECK_WORK)/bad/power,$(wildcard tests/cases/power_*.tcl),POWER)

# WINDOW 1 to 16 at partial load ranked by RTL toggles, outside the checks
check-power-rank:
	python3 scripts/power_ratio.py --rank --jobs $(CHECK_JOBS) --out $(CHECK_WORK)/power_rank

# SLVT share and clock-gated flip-flops
CHECK_SHARE = CHECK_ODB=$(CHECK_ODB) openroad -no_init -no_splash -exit scripts/cell_share.tcl

check-share:
	CHECK_CASE= $(CHECK_SHARE)

check-share-bad:
	$(call expect_fail,CHECK_CASE=$$case $(CHECK_SHARE),$(wildcard tests/cases/share_*.tcl),SHARE)
