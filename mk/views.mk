VIEWS_RESULTS ?= build/flow/results/asap7/cpr/base
VIEWS_OUT ?= build/views
VIEWS_COMMITTED ?= views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CORNERS := ss ff
VIEWS_THREADS := 2

VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef

# The flow's own results are built by its final stage first. A copy named by VIEWS_RESULTS is taken as it is.
ifneq ($(filter build/flow/results/asap7/cpr/base $(FLOW_RESULTS),$(VIEWS_RESULTS)),)
$(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_RESULTS)/6_final.gds: | $(FLOW_STAMP_final)
endif

VIEWS_BUILT := $(VIEWS_OUT)/cpr.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/cpr_$(corner).lib $(VIEWS_OUT)/cpr_$(corner)_min.lib)
VIEWS_ALL := $(VIEWS_BUILT) $(VIEWS_OUT)/cpr.gds $(VIEWS_OUT)/cpr.v $(VIEWS_OUT)/cpr_physical.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/cpr_$(corner).spef) \
	$(VIEWS_OUT)/cpr_func.sdc $(VIEWS_OUT)/cpr_shift.sdc

# SS is the platform's WC set (0.63 V, 100 C) and FF its BC set (0.77 V, 0 C), the macro's typical view in both.
views_flow_corner = $(if $(filter ss,$(1)),SLOW,FAST)
views_libs = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(VIEWS_WORK)) -s print-$(call views_flow_corner,$(1))_LIB_FILES | sed 's/^[^:]*: //')

VIEWS_OPENROAD = timeout 3600 openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = timeout 1800 sta -no_splash -threads $(VIEWS_THREADS) -exit

# a tool run with its log, whose end is shown when it fails
views_run = $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

.PHONY: views views-built check-views check-views-bad check-views-lef check-views-lef-bad \
	check-views-liberty check-views-liberty-bad check-views-spef check-views-spef-bad

# every view from the final database
views-built: $(VIEWS_ALL)

# the same, with the LEF and Liberty copied to the committed set
views: $(VIEWS_ALL)
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_BUILT) $(VIEWS_COMMITTED)/

$(VIEWS_OUT)/cpr.lef: $(VIEWS_ODB) flow/views/abstract.tcl
	mkdir -p $(@D)
	$(call views_run,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(VIEWS_OPENROAD) flow/views/abstract.tcl,$@.log)

# write_timing_model counts the clock port's driving cell into every arc, so the model's SDC has none.
$(VIEWS_WORK)/cpr_func_views.sdc: constraints/cpr_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# The late and the min view of a corner come from one session. Make takes the shortest stem, so cpr_ss_min.lib matches here with stem ss.
$(VIEWS_OUT)/cpr_%.lib $(VIEWS_OUT)/cpr_%_min.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/cpr_func_views.sdc flow/views/timing_model.tcl
	mkdir -p $(@D)
	$(call views_run,VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_WORK)/cpr_func_views.sdc \
		VIEWS_CORNER=$* VIEWS_LIBS="$(call views_libs,$*)" VIEWS_LIB=$(VIEWS_OUT)/cpr_$*.lib VIEWS_LIB_MIN=$(VIEWS_OUT)/cpr_$*_min.lib \
		$(VIEWS_OPENROAD) flow/views/timing_model.tcl,$(VIEWS_OUT)/cpr_$*.lib.log)

$(VIEWS_OUT)/cpr.v $(VIEWS_OUT)/cpr_physical.v &: $(VIEWS_ODB) flow/views/netlist.tcl
	mkdir -p $(@D)
	$(call views_run,VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_OUT)/cpr.v VIEWS_PHYSICAL_NETLIST=$(VIEWS_OUT)/cpr_physical.v \
		$(VIEWS_OPENROAD) flow/views/netlist.tcl,$(VIEWS_OUT)/cpr.v.log)

# ASAP7 has one set of extraction rules, so the SPEF of every corner is the flow's one extraction.
$(VIEWS_OUT)/cpr_%.spef: $(VIEWS_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/cpr_%.sdc: constraints/cpr_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/cpr.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# read-back checks
check-views: check-views-lef check-views-liberty check-views-spef

check-views-bad: check-views-lef-bad check-views-liberty-bad check-views-spef-bad

# Each bad case must end in its check's FAIL verdict and name the planted
# fault, since the same view may fail on something else as well. An ERROR
# verdict or a pass means that the check no longer sees the fault.
define views_expect_fail
	@mkdir -p $(VIEWS_WORK)/bad
	@for case in $(2); do \
		log=$(VIEWS_WORK)/bad/$$(basename $$case .tcl).log; \
		if $(1) > $$log 2>&1; then \
			echo "$$case: the check passed a bad input, see $$log"; exit 1; \
		fi; \
		grep -E "^$(3) FAIL" $$log || { echo "$$case: the check broke instead of failing, see $$log"; exit 1; }; \
		grep -F "$(4)" $$log || { echo "$$case: the check failed without naming the fault, see $$log"; exit 1; }; \
	done
endef

# abstract against the database
VIEWS_CHECK_LEF = CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_OUT)/cpr.lef $(VIEWS_OPENROAD) scripts/check_views_lef.tcl

check-views-lef: $(VIEWS_OUT)/cpr.lef
	CHECK_CASE= CHECK_OUT=$(VIEWS_WORK)/lef $(VIEWS_CHECK_LEF)

check-views-lef-bad: $(VIEWS_OUT)/cpr.lef
	$(call views_expect_fail,CHECK_CASE=$$case CHECK_OUT=$(VIEWS_WORK)/bad/lef $(VIEWS_CHECK_LEF),tests/cases/views_bad_pin.tcl,LEF,pin eq_valid has)

# Liberty against the flat block at the same corner
$(VIEWS_WORK)/liberty_%.table: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/cpr_func_views.sdc scripts/check_views_liberty.tcl
	$(call views_run,CHECK_STEP=block CHECK_CORNER=$* CHECK_LIBS="$(call views_libs,$*)" CHECK_ODB=$(VIEWS_ODB) \
		CHECK_SPEF=$(VIEWS_SPEF) CHECK_SDC=$(VIEWS_WORK)/cpr_func_views.sdc CHECK_TABLE=$@.part CHECK_OUT=$(VIEWS_WORK)/liberty_$* \
		$(VIEWS_OPENROAD) scripts/check_views_liberty.tcl,$@.log)
	mv $@.part $@

VIEWS_CHECK_LIBERTY = CHECK_STEP=model CHECK_SDC=$(VIEWS_WORK)/cpr_func_views.sdc $(VIEWS_STA) scripts/check_views_liberty.tcl

check-views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/cpr_$(corner).lib $(VIEWS_OUT)/cpr_$(corner)_min.lib $(VIEWS_WORK)/liberty_$(corner).table)
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
		CHECK_CASE= CHECK_LIBERTY=$(VIEWS_OUT)/cpr_$$corner.lib CHECK_LIBERTY_MIN=$(VIEWS_OUT)/cpr_$${corner}_min.lib \
			CHECK_TABLE=$(VIEWS_WORK)/liberty_$$corner.table \
			CHECK_OUT=$(VIEWS_WORK)/liberty_$$corner $(VIEWS_CHECK_LIBERTY) > $(VIEWS_WORK)/liberty_$$corner.log 2>&1 || failed=1; \
		grep -v "^Warning" $(VIEWS_WORK)/liberty_$$corner.log | tail -40; \
	done; \
	exit $$failed

VIEWS_CHECK_LIBERTY_SS = CHECK_CASE=$$case CHECK_LIBERTY=$(VIEWS_OUT)/cpr_ss.lib CHECK_LIBERTY_MIN=$(VIEWS_OUT)/cpr_ss_min.lib \
	CHECK_TABLE=$(VIEWS_WORK)/liberty_ss.table CHECK_OUT=$(VIEWS_WORK)/bad/liberty $(VIEWS_CHECK_LIBERTY)

check-views-liberty-bad: $(VIEWS_OUT)/cpr_ss.lib $(VIEWS_OUT)/cpr_ss_min.lib $(VIEWS_WORK)/liberty_ss.table
	$(call views_expect_fail,$(VIEWS_CHECK_LIBERTY_SS),tests/cases/views_bad_arc.tcl,LIBERTY,eq_valid: rise setup)
	$(call views_expect_fail,$(VIEWS_CHECK_LIBERTY_SS),tests/cases/views_bad_early_arc.tcl,LIBERTY,dm_valid: rise early clock-to-output)
	$(call views_expect_fail,$(VIEWS_CHECK_LIBERTY_SS),tests/cases/views_bad_early_missing.tcl,LIBERTY,dm_frame: no early clock-to-output arc)

# SPEF of each corner against the netlist
views_check_spef = CHECK_LIBS="$(call views_libs,$(1))" CHECK_NETLIST=$(VIEWS_OUT)/cpr.v CHECK_SPEF=$(VIEWS_OUT)/cpr_$(1).spef \
	$(VIEWS_STA) scripts/check_views_spef.tcl

check-views-spef: $(VIEWS_OUT)/cpr.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/cpr_$(corner).spef)
	@mkdir -p $(VIEWS_WORK)
	@failed=0; \
	$(foreach corner,$(VIEWS_CORNERS),CHECK_CASE= CHECK_OUT=$(VIEWS_WORK)/spef_$(corner) $(call views_check_spef,$(corner)) \
		> $(VIEWS_WORK)/spef_$(corner).log 2>&1 || failed=1; grep -v "^Warning 1212" $(VIEWS_WORK)/spef_$(corner).log | tail -15;) \
	exit $$failed

check-views-spef-bad: $(VIEWS_OUT)/cpr.v $(VIEWS_OUT)/cpr_ss.spef
	$(call views_expect_fail,CHECK_CASE=$$case CHECK_OUT=$(VIEWS_WORK)/bad/spef $(call views_check_spef,ss),tests/cases/views_bad_net.tcl,SPEF,_renamed not found)
