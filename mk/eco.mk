FLOW_ECO_RESULTS := $(FLOW_WORK)/results/asap7/cpr/eco
FLOW_ECO_LOG := $(FLOW_WORK)/logs/asap7/cpr/eco/6_0_eco.log

FLOW_KEY_eco := $(call flow_hash,flow/eco_fix.tcl mk/eco.mk)$(FLOW_KEY_final)
FLOW_STAMP_eco := $(call flow_stamp,eco)

ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco

eco: $(FLOW_STAMP_eco)

# The synthesized netlist is copied only for the equivalence check of
# sign-off. The variant starts from a copy of the base 6_1_fill.odb, so a
# script that stopped early without an error would pass that copy on. The ECO
# counts as done only when its log has the closing message.
$(FLOW_STAMP_eco): | $(FLOW_STAMP_final)
	$(call flow_begin,eco)
	rm -rf $(FLOW_ECO_RESULTS) $(FLOW_ECO_LOG)
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
		$(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PARASITICS=$(FLOW_RESULTS)/6_final.spef
	grep -q "FLW-0987" $(FLOW_ECO_LOG)
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	$(call flow_end,eco)
