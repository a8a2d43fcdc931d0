# full-size and reduced runs of the stock flow; results under build/flow
ROOT := $(abspath ..)
BUILD := $(ROOT)/build/flow
NUM_CORES ?= 8
export NUM_CORES

PERIODS ?= 1000 1250 1400
DENSITIES ?= 0.785 0.79 0.80 0.81 0.82

.PHONY: vu-margins vu-tpi vu-baseline vu-reduced vu-period vu-noise signoff-vu-reduced signoff-vu-noise check-frozen freeze

vu-baseline:
	./orfs.sh vu.mk vu-baseline

vu-reduced:
	./orfs.sh vu_reduced.mk vu-reduced

# the tool on the start, then the stock flow and reorder on its result
vu-tpi: vu-baseline
	./tpi_flow.sh vu.mk vu-baseline vu-tpi

# the tool's setup and shift-hold margins, from the routed baseline
vu-margins: vu-baseline signoff-vu-baseline
	./margins.sh vu-baseline

vu-period: $(addprefix vu-period-,$(PERIODS))
vu-period-%:
	./orfs.sh vu.mk $@ VU_CORE_PERIOD_PS=$* ABC_CLOCK_PERIOD_IN_PS=$*

# placement noise: the baseline rerun from its own floorplan at nearby densities
vu-noise: $(addprefix vu-noise-,$(DENSITIES))
# the floorplan's path is part of a run's key, and the recorded runs name it
# from this folder
vu-noise-%: vu-baseline
	./orfs.sh vu.mk $@ --from ../build/flow/vu-baseline PLACE_DENSITY=$*

# the tool's result has its lockup latches listed in a configuration of its own
SIGNOFF_CONFIG = signoff/vu.toml
signoff-vu-tpi: SIGNOFF_CONFIG = signoff/vu_tpi.toml
# a static pattern, since make looks for no implicit rule for a phony target
SIGNOFF_RUNS := signoff-vu-baseline signoff-vu-tpi $(addprefix signoff-vu-noise-,$(DENSITIES))
.PHONY: $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS): signoff-%:
	cd $(ROOT) && signoff run -j 4 $(SIGNOFF_CONFIG) --out build/signoff/$* -D run=build/flow/$*/results/asap7/vu/base

signoff-vu-noise: $(addprefix signoff-vu-noise-,$(DENSITIES))

signoff-vu-reduced:
	cd $(ROOT) && signoff run -j 4 signoff/vu_reduced.toml --out build/signoff/vu-reduced

check-frozen:
	./check_frozen.sh

# rewrites the checksum list of the frozen block; only for a deliberate change
FROZEN := $(addprefix tests/cases/vu/rtl/,vu_pkg.sv vu_lane.sv vu_reduce.sv vu_core.sv vu_mem.sv vu_cfg.sv vu.sv) \
  $(addprefix flow/,common.mk vu.mk vu_func.sdc vu_shift.sdc vu_capture.sdc \
  capture_clocks.tcl scan_replace.tcl pdn_post.tcl scan_stitch.tcl resize_pre.tcl macro_place.tcl cts_pre.tcl cts_post.tcl grt_pre.tcl)
freeze:
	cd $(ROOT) && sha256sum $(FROZEN) > flow/vu.frozen.sha256
