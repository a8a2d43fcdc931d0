include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = vu_reduced
export DESIGN_NICKNAME = vu_reduced
export RTL_DIR = $(FLOW_DIR)/../tests/cases/vu/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,vu_pkg.sv vu_lane.sv vu_reduce.sv vu_core.sv vu_mem.sv vu_cfg.sv vu.sv vu_reduced.sv)
export SDC_FILE = $(FLOW_DIR)/vu_func.sdc
export VU_SDC = $(SDC_FILE)
# ABC reads no period from an SDC that computes it
export ABC_CLOCK_PERIOD_IN_PS ?= 2000
export SCAN_CHAINS = 4

# two banks stacked on a 65% core leave no band for the logic
export CORE_UTILIZATION = 50
export PLACE_DENSITY ?= 0.60

# CI: the stage reports cost about half a minute each
export SKIP_REPORT_METRICS = 1
