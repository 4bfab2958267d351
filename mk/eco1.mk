# ECO eco1 on the routed release database
# The RTL change is a patch on a copy of rtl/. The layout change is flow/eco1.tcl, run as a variant of the flow on a copy of
# the release results, so the release database stays as make builds it.
ECO1_WORK := $(CURDIR)/build/eco1
ECO1_RTL := $(ECO1_WORK)/rtl
ECO1_DESIGN := build/eco1/design.json
ECO1_SYNTH_HOME := $(ECO1_WORK)/synth
ECO1_SYNTH := $(ECO1_SYNTH_HOME)/results/asap7/cpr/base/1_synth.v
ECO1_HOME := $(ECO1_WORK)/flow
ECO1_RESULTS := $(ECO1_HOME)/results/asap7/cpr/eco1
ECO1_LOGS := $(ECO1_HOME)/logs/asap7/cpr/eco1
ECO1_STAMPS := $(ECO1_WORK)/stamps
ECO1_INPUTS := 1_synth.v 5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc

# The release results are the main flow's unless ECO1_FROM names a copy, whose files are then hashed themselves.
ECO1_FROM ?= $(FLOW_RESULTS)
ECO1_SOURCE := $(abspath $(ECO1_FROM))
ifeq ($(ECO1_SOURCE),$(abspath $(FLOW_RESULTS)))
ECO1_KEY_source := $(FLOW_KEY_final)
ECO1_AFTER := $(FLOW_STAMP_final)
else
ECO1_KEY_source := $(call flow_hash,$(addprefix $(ECO1_SOURCE)/,$(ECO1_INPUTS) 6_final.spef))
ECO1_AFTER :=
endif

ECO1_KEY_rtl := $(call flow_hash,eco/eco1.patch design.json $(FLOW_RTL))
ECO1_KEY_synth := $(call flow_hash,$(FLOW_COMMON) flow/synth_keep.tcl flow/scan_swap.tcl)$(ECO1_KEY_rtl)
ECO1_KEY_layout := $(call flow_hash,flow/eco1.tcl flow/eco1_timing.tcl flow/eco_place.tcl flow/eco_route.tcl flow/eco_leakage.tcl flow/eco.tcl flow/final.tcl mk/eco1.mk)$(ECO1_KEY_source)
ECO1_STAMP_rtl := $(ECO1_STAMPS)/rtl-$(call flow_hash_short,$(ECO1_KEY_rtl))
ECO1_STAMP_synth := $(ECO1_STAMPS)/synth-$(call flow_hash_short,$(ECO1_KEY_synth))
ECO1_STAMP_layout := $(ECO1_STAMPS)/layout-$(call flow_hash_short,$(ECO1_KEY_layout))

ORFS_ECO1 = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_HOME) FLOW_VARIANT=eco1 \
	NUM_CORES=$(FLOW_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)"

.PHONY: eco1-rtl eco1-synth eco1 views-eco1 views-eco1-built

eco1-rtl: $(ECO1_STAMP_rtl)
eco1-synth: $(ECO1_STAMP_synth)
eco1: $(ECO1_STAMP_layout) $(ECO1_STAMP_synth)

# patched RTL and the design file that names it
$(ECO1_STAMP_rtl):
	@mkdir -p $(ECO1_STAMPS)
	@rm -f $(ECO1_STAMPS)/rtl-*
	rm -rf $(ECO1_RTL)
	mkdir -p $(ECO1_RTL)
	cp rtl/*.sv $(ECO1_RTL)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO1_WORK) -i $(CURDIR)/eco/eco1.patch
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [f.replace("rtl/", "build/eco1/rtl/", 1) for f in d["files"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO1_DESIGN)
	@touch $@

# the patched RTL synthesized as the release was, for the equivalence check
$(ECO1_STAMP_synth): | $(ECO1_STAMP_rtl)
	@rm -f $(ECO1_STAMPS)/synth-*
	rm -rf $(ECO1_SYNTH_HOME)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_SYNTH_HOME) \
		NUM_CORES=$(FLOW_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
		"VERILOG_FILES=$(addprefix $(ECO1_RTL)/,$(notdir $(FLOW_RTL)))" \
		do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# the layout change on a copy of the routed release results
# A route that stops on a pin without access point ends its session with FLW-0915 and lists the pin (flow/eco_route.tcl);
# the eco then runs again from the release copy, at most twice more, and routes the listed pins' nets anew.
$(ECO1_STAMP_layout): | $(ECO1_AFTER)
	@mkdir -p $(ECO1_STAMPS)
	@rm -f $(ECO1_STAMPS)/layout-*
	@date +%s > $(ECO1_STAMPS)/layout.start
	rm -rf $(ECO1_HOME)
	mkdir -p $(ECO1_RESULTS)
	cp $(addprefix $(ECO1_SOURCE)/,$(ECO1_INPUTS)) $(ECO1_RESULTS)/
	log=6_0_eco1; \
	for attempt in 1 2 3 stop; do \
		[ $$attempt != stop ] || exit 1; \
		[ $$attempt = 1 ] || log=6_0_eco1_attempt$$attempt; \
		$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=$$log \
			ECO_PARASITICS=$(ECO1_SOURCE)/6_final.spef && break; \
		grep -q "FLW-0915" $(ECO1_LOGS)/$$log.log || exit 1; \
	done; \
	grep -q "FLW-0968" $(ECO1_LOGS)/$$log.log
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_timing.tcl RUN_LOG_NAME_STEM=6_0_eco1_timing
	grep -q "FLW-0960" $(ECO1_LOGS)/6_0_eco1_timing.log
	$(ORFS_ECO1) do-6_final.sdc do-6_report do-gds
	@echo "eco1 $$(( $$(date +%s) - $$(cat $(ECO1_STAMPS)/layout.start) )) s" >> $(ECO1_WORK)/stage_times.txt
	@touch $@

# views of the ECO database, built as the release's are
views-eco1-built: eco1
	$(MAKE) --no-print-directory views-built VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_OUT=build/eco1/views

views-eco1: eco1
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_OUT=build/eco1/views VIEWS_COMMITTED=views/eco1
