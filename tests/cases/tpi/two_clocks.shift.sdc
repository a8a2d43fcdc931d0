create_clock -name clk_a -period 2000 [get_ports clk_a]
create_clock -name clk_b -period 2000 [get_ports clk_b]
set_clock_uncertainty 20 [get_clocks {clk_a clk_b}]

set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the pattern generator launches on the falling edge of the scan clock, the compactor samples on the rising one
set_input_delay 200 -clock clk_a -clock_fall [get_ports scan_in*]
set_output_delay 200 -clock clk_a [get_ports scan_out*]

# D pins of scan flops are not captured while scan_en is 1
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == D"]
