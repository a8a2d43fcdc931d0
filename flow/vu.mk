include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME = vu
export DESIGN_NICKNAME = vu
export RTL_DIR = $(FLOW_DIR)/../tests/cases/vu/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,vu_pkg.sv vu_lane.sv vu_reduce.sv vu_core.sv vu_mem.sv vu_cfg.sv vu.sv)
export SDC_FILE = $(FLOW_DIR)/vu_func.sdc
export VU_SDC = $(SDC_FILE)
# ABC reads no period from an SDC that computes it
export ABC_CLOCK_PERIOD_IN_PS ?= 1500
export SCAN_CHAINS = 32

export PLACE_DENSITY ?= 0.68
