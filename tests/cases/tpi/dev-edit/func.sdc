create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mem_clk -period 2000 [get_ports mem_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

# cfg_clk reaches the core only through synchronisers
set_clock_groups -asynchronous -group cfg_clk -group {core_clk mem_clk}

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay 50 -clock core_clk [get_ports in_a*]
set_output_delay 50 -clock core_clk [get_ports out_y*]
