FLOW_WORK := $(CURDIR)/build/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cpr/base
FLOW_CORES := 8

# The platform sets its own list of cells to avoid, so the full list goes on
# the command line. DFFHQx4 has no scan twin, and the flops that synthesis
# leaves are swapped for scan flops by the flow's own script.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)"

# Each stage is named by a hash of what it reads: the key of the stage before
# it, its own scripts and settings, and the sources. A stage runs again only
# when that content changes, whatever the file dates say.
flow_hash = $(firstword $(shell cat $(1) /dev/null | sha256sum))

FLOW_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
FLOW_COMMON := flow/config.mk flow/setup.tcl flow/strict.tcl flow/cpr.sdc constraints/cpr_func.sdc mk/flow.mk

FLOW_KEY_synth := $(call flow_hash,design.json $(FLOW_RTL) $(FLOW_COMMON) flow/synth_keep.tcl flow/scan_swap.tcl)
FLOW_KEY_floorplan := $(call flow_hash,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_check.tcl)$(FLOW_KEY_synth)
FLOW_KEY_place := $(call flow_hash,flow/macro_banks.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_check.tcl flow/vt_recover.tcl)$(FLOW_KEY_floorplan)
FLOW_KEY_cts := $(call flow_hash,flow/clock_setup.tcl flow/clock_util.tcl flow/clock_balance.tcl flow/clock.tcl flow/macro_hold.tcl)$(FLOW_KEY_place)
FLOW_KEY_route := $(call flow_hash,flow/route_repair.tcl)$(FLOW_KEY_cts)
FLOW_KEY_final := $(call flow_hash,flow/eco.tcl flow/final.tcl flow/final_extract.tcl flow/final_timing.tcl flow/eco_leakage.tcl)$(FLOW_KEY_route)

flow_stamp = $(FLOW_STAMPS)/$(1)-$(call flow_hash_short,$(FLOW_KEY_$(1)))
flow_hash_short = $(firstword $(shell echo $(1) | sha256sum | cut -c1-16))

FLOW_STAMP_synth := $(call flow_stamp,synth)
FLOW_STAMP_floorplan := $(call flow_stamp,floorplan)
FLOW_STAMP_place := $(call flow_stamp,place)
FLOW_STAMP_cts := $(call flow_stamp,cts)
FLOW_STAMP_route := $(call flow_stamp,route)
FLOW_STAMP_final := $(call flow_stamp,final)

# stage bookkeeping
define flow_begin
	@mkdir -p $(FLOW_STAMPS)
	@rm -f $(FLOW_STAMPS)/$(1)-*
	@date +%s > $(FLOW_STAMPS)/$(1).start
endef

define flow_end
	@echo "$(1) $$(( $$(date +%s) - $$(cat $(FLOW_STAMPS)/$(1).start) )) s" >> $(FLOW_WORK)/stage_times.txt
	@touch $@
endef

.PHONY: synth floorplan place cts route final check-floorplan check-floorplan-bad check-clock check-clock-bad

synth: $(FLOW_STAMP_synth)
floorplan: $(FLOW_STAMP_floorplan)
place: $(FLOW_STAMP_place)
cts: $(FLOW_STAMP_cts)
route: $(FLOW_STAMP_route)
final: $(FLOW_STAMP_final)

$(FLOW_STAMP_synth):
	$(call flow_begin,synth)
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call flow_end,synth)

$(FLOW_STAMP_floorplan): | $(FLOW_STAMP_synth)
	$(call flow_begin,floorplan)
	$(ORFS) do-floorplan
	$(call flow_end,floorplan)

$(FLOW_STAMP_place): | $(FLOW_STAMP_floorplan)
	$(call flow_begin,place)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_end,place)

$(FLOW_STAMP_cts): | $(FLOW_STAMP_place)
	$(call flow_begin,cts)
	$(ORFS) do-cts
	$(call flow_end,cts)

$(FLOW_STAMP_route): | $(FLOW_STAMP_cts)
	$(call flow_begin,route)
	$(ORFS) do-route
	$(call flow_end,route)

# The final stage first swaps the cells of paths under 8 ps of setup slack for SLVT on the extracted wires
# (flow/final_timing.tcl), then reports, extracts and streams as the stock flow does. The tee of the stock run target
# hides the tool's exit code, so each run must leave its last message.
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/cpr/base

$(FLOW_STAMP_final): | $(FLOW_STAMP_route)
	$(call flow_begin,final)
	rm -f $(FLOW_LOGS)/6_0_extract.log $(FLOW_LOGS)/6_0_timing.log
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_extract.tcl RUN_LOG_NAME_STEM=6_0_extract
	grep -q "FLW-0958" $(FLOW_LOGS)/6_0_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl RUN_LOG_NAME_STEM=6_0_timing
	grep -q "FLW-0959" $(FLOW_LOGS)/6_0_timing.log
	$(ORFS) do-6_final.sdc do-6_report do-gds
	$(call flow_end,final)

# floorplan and scan targets on the placed database
FLOORPLAN_CASE ?=

FLOORPLAN_CHECK = CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SETTINGS=flow/config.mk \
	openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_STAMP_place)
	CHECK_CASE=$(FLOORPLAN_CASE) $(FLOORPLAN_CHECK)

check-floorplan-bad: $(FLOW_STAMP_place)
	@for case in tests/cases/floorplan_bad*.tcl; do \
		if CHECK_CASE=$$case $(FLOORPLAN_CHECK) > $(FLOW_WORK)/$$(basename $$case .tcl).log 2>&1; then \
			echo "$$case: the floorplan check passed a bad floorplan"; exit 1; \
		else \
			grep "FLOORPLAN FAIL" $(FLOW_WORK)/$$(basename $$case .tcl).log || { echo "$$case: the check broke instead of failing"; exit 1; }; \
		fi; \
	done

# clock insertion and skew on the final layout, each mode at each corner
CLOCK_CHECK = CHECK_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_PARASITICS=$(FLOW_RESULTS)/6_final.spef \
	timeout 1800 openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/clock_check.tcl

clock_libs = "$$($(ORFS) -s print-$(1)_LIB_FILES | sed 's/^[^:]*: //')"

check-clock: $(FLOW_STAMP_final)
	@failed=0; \
	for corner in slow fast; do \
		libs=$(call clock_libs,$$(echo $$corner | tr a-z A-Z)); \
		for mode in func shift; do \
			CHECK_LIBS="$$libs" CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/cpr_$$mode.sdc \
				$(CLOCK_CHECK) > $(FLOW_WORK)/clock_$$mode.$$corner.log 2>&1 || failed=1; \
			grep "^CLOCK\|sinks\|slew" $(FLOW_WORK)/clock_$$mode.$$corner.log || { echo "clock check $$mode $$corner printed nothing"; failed=1; }; \
		done; \
	done; \
	exit $$failed

# An insertion limit of 100 ps must fail on any real tree.
check-clock-bad: $(FLOW_STAMP_final)
	@if CHECK_LIBS=$(call clock_libs,SLOW) CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC=constraints/cpr_func.sdc \
		CLOCK_INSERTION_MAX_PS=100 $(CLOCK_CHECK) > $(FLOW_WORK)/clock_bad.log 2>&1; then \
		echo "the clock check passed an insertion limit of 100 ps"; exit 1; \
	else \
		grep "CLOCK MISS .* insertion" $(FLOW_WORK)/clock_bad.log || { echo "the clock check broke instead of failing"; exit 1; }; \
	fi

# feed points of the IR check, printed for the [power] table of signoff/cpr.toml
.PHONY: feed-points
feed-points: $(FLOW_STAMP_floorplan)
	@FEED_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/feed_points.tcl | grep "^sources"
