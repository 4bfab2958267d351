SIGNOFF_CONFIG := signoff/cpr.toml
SIGNOFF_OUT := build/signoff
ECO1_CONFIG := signoff/cpr_eco1.toml

.PHONY: all ci cases cases-check model-test bench functional functional-eco1 early signoff release own-checks own-checks-eco1 reset-xcheck clean layout-image ir-map

all: ci

include mk/flow.mk
-include mk/checks.mk
include mk/eco.mk
include mk/eco1.mk
include mk/views.mk
include mk/gating.mk
include mk/formal.mk

# reference model and generated cases
model-test:
	python3 -m pytest model -q -p no:cacheprovider

cases:
	python3 tests/gen_cases.py

cases-check:
	python3 tests/gen_cases.py --check

# sign-off, by group
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

functional:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/functional

functional-eco1: eco1-rtl
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1_functional

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# the whole sign-off: every stage to GDS and the views, the command, then the project's own checks
# The views are built but not copied, so that sign-off compares the committed ones with them.
# Every own check runs even after one has failed.
# The own checks judge the ECO database, which is the hand-off.
signoff: final views-built eco1 views-eco1-built
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/cpr; status=$$?; \
	signoff run $(ECO1_CONFIG) --out $(SIGNOFF_OUT)/cpr_eco1 || status=1; \
	$(MAKE) -k --no-print-directory own-checks-eco1 || status=1; \
	exit $$status

# the release bars on the same build
release: final views-built eco1 views-eco1-built
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release; status=$$?; \
	signoff run $(ECO1_CONFIG) --release --out $(SIGNOFF_OUT)/release_eco1 || status=1; \
	exit $$status

XCHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v

reset-xcheck:
	scripts/reset_xcheck.sh --netlist $(XCHECK_NETLIST) --out build/xcheck

own-checks: reset-xcheck check-floorplan check-clock checks check-gating check-views

# the same on the ECO database; the floorplan check reads the release's placement, which the ECO keeps
ECO1_OWN = FLOW_RESULTS=$(ECO1_RESULTS) CHECK_RESULTS=$(ECO1_RESULTS) CHECK_WORK=build/eco1/checks \
	VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_OUT=build/eco1/views VIEWS_COMMITTED=views/eco1

own-checks-eco1: eco1
	$(MAKE) -k --no-print-directory check-floorplan check-gating check-eco1-equiv; status=$$?; \
	$(MAKE) -k --no-print-directory $(ECO1_OWN) reset-xcheck check-clock checks check-views || status=1; \
	exit $$status

# continuous integration: function, then the flow through global placement
ci: model-test functional functional-eco1 check-gating check-eco1-equiv place check-floorplan check-floorplan-bad early

clean:
	rm -rf build/signoff build/flow

# layout picture for the README and the run records
IMAGE_DB ?= $(firstword $(wildcard $(ECO1_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/3_place.odb))

layout-image:
	mkdir -p build
	IMAGE_DB=$(IMAGE_DB) IMAGE_FILE=$(CURDIR)/build/layout.png IMAGE_RUN="$(IMAGE_RUN)" QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/layout_image.tcl
	convert build/layout.png -resize 640x -dither None -remap build/layout_palette.png -strip PNG8:runs/layout.png
	convert build/layout_congestion.png -resize 640x -colors 32 -strip PNG8:runs/congestion.png

# static drop picture from the last sign-off run
ir-map:
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/cpr/ir --out runs/ir_map.png
