# settings shared by the vector unit configurations, by stage of the flow

export PLATFORM = asap7
export FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =

# floorplan
export CORE_UTILIZATION ?= 65
export CORE_ASPECT_RATIO ?= 1
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl

# clock tree and the repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN ?= 20

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export SETUP_SLACK_MARGIN ?= 0
# The flow's repair after global routing ends in an incremental global route
# that ran for over an hour without ending on the full block, so it is
# skipped and the repair after the tree is the last one. A route left with
# overflow goes on to the detailed router, which decides.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

export SKIP_REPORT_METRICS ?= 0
