source /opt/signoff/sdc.tcl

# clocks
# The controller raises and lowers each block clock on its own clock, three
# controller cycles to a shift period. Every clock is put in phase and high
# for one controller cycle, so each is judged both as the first clock of a
# capture and as the last.
# core period of each block (runs/vu-period); the period runs set their own
if {[info exists ::env(VU_CORE_PERIOD_PS)]} {
  set core_period $::env(VU_CORE_PERIOD_PS)
} else {
  set core_period [dict get {vu 1500 vu_reduced 2000} [current_design]]
}
set shift_period [expr {4 * $core_period}]
set controller [expr {$shift_period / 3.0}]
set capture_period [expr {3 * $shift_period}]
foreach clock {core_clk mem_clk cfg_clk} {
  create_clock -name $clock -period $capture_period -waveform [list 0 $controller] [get_ports $clock]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the banks have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# test controls
# scan_en is left free, since its change is what this mode times
# test_mode is high throughout logic BIST
set_case_analysis 1 [get_ports test_mode]
# the resets are held inactive throughout logic BIST
set_case_analysis 0 [get_ports {rst_core rst_mem rst_cfg}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan_en
# scan_en falls one controller cycle before a clock rises and rises one
# controller cycle after it falls. Both are given against the falling edge
# of every clock: the fall arrives a period less two controller cycles after
# it, the rise one controller cycle after it. No other port has a delay,
# because only the paths from scan_en to the SE pins are judged here.
set add {}
foreach clock {core_clk mem_clk cfg_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -clock_fall {*}$add -max [expr {$capture_period - 2 * $controller}] [get_ports scan_en]
  set_input_delay {*}$outside -clock_fall {*}$add -min $controller [get_ports scan_en]
  set add -add_delay
}
