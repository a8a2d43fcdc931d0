# clocks
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports
# scan_in reaches only SI pins, and scan_out is sampled only in shift
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# clk_b interface
set_output_delay -clock clk_b 200 [get_ports obs_out]
