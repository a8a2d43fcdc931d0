create_clock -name clk -period 2000 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the pattern generator launches on the falling edge of the scan clock, the compactor samples on the rising one
set_input_delay 200 -clock clk -clock_fall [get_ports scan_in*]
set_output_delay 200 -clock clk [get_ports scan_out*]

# D pins of scan flops are not captured while scan_en is 1
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == D"]
