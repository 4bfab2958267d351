export CPR_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CPR_FLOW := $(CPR_HOME)/flow

export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr
export PLATFORM = asap7

# sources
CPR_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CPR_HOME)/design.json)
export VERILOG_FILES ?= $(addprefix $(CPR_HOME)/,$(CPR_RTL))
export SDC_FILE = $(CPR_FLOW)/cpr.sdc
export CPR_SDC = $(CPR_FLOW)/cpr.sdc
export CPR_CONSTRAINTS = $(CPR_HOME)/constraints

# macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# corners and thresholds
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 935
export ADDER_MAP_FILE =
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# the cos/sin quarter-wave tables are 256 x 18 ROMs, mapped to logic
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(CPR_FLOW)/synth_keep.tcl
export POST_SYNTH_TCL = $(CPR_FLOW)/scan_swap.tcl

# floorplan
# The outline was fixed at RTL freeze (1.5:1 from 54% starting utilization),
# so it no longer follows the synthesized area.
export DIE_AREA = 0 0 168.369 112.972
export CORE_AREA = 1.08 1.08 167.238 111.78
export CPR_START_UTILIZATION = 54
export POST_FLOORPLAN_TCL = $(CPR_FLOW)/floorplan.tcl
# 1 makes the data-flow regions binding in global placement
export CPR_REGIONS ?= 0
export IO_CONSTRAINTS = $(CPR_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CPR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CPR_FLOW)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.62
# The timing-driven placer tries its repair virtually and undoes it in order. With the repair kept, the database's free
# slots came out in an order that changed with the paths and the environment (the heap layout) and with the thread count,
# and the resize step numbers its buffers from those slots, so builds of the same inputs routed differently (run r17).
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(CPR_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(CPR_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(CPR_FLOW)/place_check.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(CPR_FLOW)/clock_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CPR_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# slew and capacitance repaired to 80% of their limits after the stage's timing repair (run r21)
export POST_GLOBAL_ROUTE_TCL = $(CPR_FLOW)/route_repair.tcl

# final
export PRE_FINAL_REPORT_TCL = $(CPR_FLOW)/eco.tcl
export POST_FINAL_REPORT_TCL = $(CPR_FLOW)/final.tcl
