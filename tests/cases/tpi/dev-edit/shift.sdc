create_clock -name core_clk -period 2000 [get_ports core_clk]
create_clock -name mem_clk -period 2000 [get_ports mem_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 100 -clock core_clk [get_ports scan_in*]
set_output_delay 100 -clock core_clk [get_ports scan_out*]

# D pins are not captured in shift
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
