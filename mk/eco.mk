# The ECO starts from the main flow's routed results unless ECO_FROM names
# another results folder. ECO_WORK takes the variant's results, logs, reports
# and stamp, so a trial on a copy never writes into the main flow's folders.
ECO_FROM ?= $(FLOW_RESULTS)
ECO_WORK ?= $(FLOW_WORK)
ECO_INPUTS := 1_synth.v 5_route.odb 5_route.sdc 6_1_fill.odb 6_1_fill.sdc
ECO_SOURCE := $(abspath $(ECO_FROM))
ECO_HOME := $(abspath $(ECO_WORK))
ECO_RESULTS := $(ECO_HOME)/results/asap7/cpr/eco
ECO_LOGS := $(ECO_HOME)/logs/asap7/cpr/eco
ECO_LOG := $(ECO_LOGS)/6_0_eco.log
ECO_STAMPS := $(ECO_HOME)/stamps

# Inputs from the main flow are named by the key of its final stage. Inputs
# from elsewhere are hashed themselves, which takes a few seconds.
ifeq ($(ECO_SOURCE),$(abspath $(FLOW_RESULTS)))
ECO_KEY := $(call flow_hash,flow/eco_fix.tcl flow/eco_place.tcl flow/eco_route.tcl mk/eco.mk)$(FLOW_KEY_final)
ECO_AFTER := $(FLOW_STAMP_final)
else
ECO_KEY := $(call flow_hash,flow/eco_fix.tcl flow/eco_place.tcl flow/eco_route.tcl mk/eco.mk flow/eco.tcl flow/final.tcl flow/config.mk \
	$(addprefix $(ECO_SOURCE)/,$(ECO_INPUTS) 6_final.spef))
ECO_AFTER :=
endif
ECO_STAMP := $(ECO_STAMPS)/eco-$(call flow_hash_short,$(ECO_KEY))

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_HOME) FLOW_VARIANT=eco \
	NUM_CORES=$(FLOW_CORES) "DONT_USE_CELLS=$(FLOW_DONT_USE)"

.PHONY: eco

eco: $(ECO_STAMP)

# The synthesized netlist is copied only for the equivalence check of
# sign-off. The variant starts from a copy of the input 6_1_fill.odb, so a
# script that stopped early without an error would pass that copy on. Each
# round of the ECO runs in its own session and ends either with FLW-0982,
# which asks for another round, or with the closing message FLW-0987, which
# alone counts as done. The script itself stops after its third round.
# A round whose route stops on a pin without access point (FLW-0915, flow/eco_route.tcl) is not run again here: it
# lists the pin and the stage fails.
$(ECO_STAMP): | $(ECO_AFTER)
	@mkdir -p $(ECO_STAMPS)
	@rm -f $(ECO_STAMPS)/eco-*
	@date +%s > $(ECO_STAMPS)/eco.start
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_HOME)/objects/asap7/cpr/eco/6_eco_round*.spef
	mkdir -p $(ECO_RESULTS)
	cp $(addprefix $(ECO_SOURCE)/,$(ECO_INPUTS)) $(ECO_RESULTS)/
	round=1; \
	while true; do \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_round$$round \
			ECO_ROUND=$$round ECO_PARASITICS=$(ECO_SOURCE)/6_final.spef || exit 1; \
		cat $(ECO_LOGS)/6_0_eco_round$$round.log >> $(ECO_LOG); \
		grep -q "FLW-0982" $(ECO_LOGS)/6_0_eco_round$$round.log || break; \
		round=$$((round + 1)); \
	done
	grep -q "FLW-0987" $(ECO_LOG)
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	@echo "eco $$(( $$(date +%s) - $$(cat $(ECO_STAMPS)/eco.start) )) s" >> $(ECO_HOME)/stage_times.txt
	@touch $@
