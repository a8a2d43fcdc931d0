source /opt/signoff/sdc.tcl

# clocks
# The capture follows the protocol: core_clk, mem_clk and cfg_clk pulse once
# each, in that order, so a path between two clocks is timed against the gap
# and not as a race. The BIST controller runs at a third of the shift period
# and gives each pulse two of its cycles, high for one, so the gap is two
# controller cycles.
source [file join [file dirname [info script]] capture_clocks.tcl]
# core period of each block (runs/vu-period); the period runs set their own
if {[info exists ::env(VU_CORE_PERIOD_PS)]} {
  set core_period $::env(VU_CORE_PERIOD_PS)
} else {
  set core_period [dict get {vu 1500 vu_reduced 2000} [current_design]]
}
set controller_period [expr {4 * $core_period / 3.0}]
set capture_gap [expr {2 * $controller_period}]
set capture_period [capture_clocks {core_clk mem_clk cfg_clk} $capture_gap]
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
# capture holds scan_en low
set_case_analysis 0 [get_ports scan_en]
# test_mode is high throughout logic BIST
set_case_analysis 1 [get_ports test_mode]

# scan data
# scan_en is 0 at every SE pin, so no scan flop captures SI, and the hold
# check of SI against the previous element of the chain is removed; shift
# hold is judged in the shift mode. Setup stays, which bounds the chain links
# between clocks. prove_shift_exception.tcl shows that SI is ignored with SE
# at 0. The flow reads this file before scan replacement too, when there is
# no scan flop yet.
set scan_cells [get_cells -quiet -filter "ref_name =~ SDF*"]
if {[llength $scan_cells]} {
  set_false_path -hold -to [get_pins -of_objects $scan_cells -filter "direction == input && name == SI"]
}

# scan ports
# scan_in reaches only SI pins and lockup latches, and every SE pin is 0 in
# this mode (prove_shift_exception.tcl), so nothing captures it. Its hold
# check is removed and a bound of one core period replaces its setup check,
# since the chain heads of mem_clk and cfg_clk would otherwise be crossings
# without a bound. The compactor samples scan_out only in shift. Both are
# timed in the shift mode.
set_max_delay -ignore_clock_latency -from [get_ports scan_in[*]] $core_period
set_false_path -hold -from [get_ports scan_in[*]]
set_false_path -to [get_ports scan_out[*]]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk interface
set inputs [get_ports {rst_core scan_en test_mode scan_in[*] in_valid in_op[*] in_vd[*] in_vs1[*] in_vs2[*]
  in_vm[*] in_masked in_scalar_en in_scalar[*] in_tag[*] out_ready}]
set outputs [get_ports {scan_out[*] in_ready out_valid out_tag[*] out_data[*] out_index* core_idle}]
set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.35 * $capture_period}] $inputs
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {0.05 * $capture_period}] $inputs
set_output_delay {*}[at_mean_arrival core_clk] -max [expr {0.35 * $capture_period}] $outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $outputs

# mem_clk interface
set inputs [get_ports {rst_mem mp_valid mp_write mp_reg[*] mp_wmask[*] mp_wdata[*]}]
set outputs [get_ports {mp_ready mp_rvalid mp_rdata[*]}]
set_input_delay {*}[at_mean_arrival mem_clk] -max [expr {0.35 * $capture_period}] $inputs
set_input_delay {*}[at_mean_arrival mem_clk] -min [expr {0.05 * $capture_period}] $inputs
set_output_delay {*}[at_mean_arrival mem_clk] -max [expr {0.35 * $capture_period}] $outputs
set_output_delay {*}[at_mean_arrival mem_clk] -min 0 $outputs

# cfg_clk interface
set inputs [get_ports {rst_cfg cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -max [expr {0.35 * $capture_period}] $inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min [expr {0.05 * $capture_period}] $inputs
set_output_delay {*}[at_mean_arrival cfg_clk] -max [expr {0.35 * $capture_period}] $outputs
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 $outputs
