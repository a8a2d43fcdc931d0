create_clock -name core_clk -period 2000 [get_ports core_clk]
create_clock -name mem_clk -period 2000 [get_ports mem_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 200 -clock core_clk [get_ports scan_in*]
set_output_delay 200 -clock core_clk [get_ports scan_out*]
# D pins of scan flops are not captured while scan_en is 1
set_false_path -to [get_pins -hierarchical */D]
