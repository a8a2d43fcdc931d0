create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports carry no data in functional mode
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
