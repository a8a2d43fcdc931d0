# clocks
# every clock pulses in phase at the shift period
create_clock -name clk_a -period 2000 [get_ports clk_a]
create_clock -name clk_b -period 2000 [get_ports clk_b]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# scan ports
# the generator launches scan_in on the falling edge of clk_a, and the
# compactor samples scan_out on its rising edge
set_input_delay -clock clk_a -clock_fall 200 [get_ports {scan_in[*]}]
set_output_delay -clock clk_a 200 [get_ports {scan_out[*]}]
# outputs other than scan_out are not observed in logic BIST
set_false_path -to [get_ports obs_out]

# scan data
# D pins of scan flops are not captured while scan_en is 1
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
