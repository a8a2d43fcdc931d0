create_clock -name clk_a -period 1500 [get_ports clk_a]
create_clock -name clk_b -period 1500 [get_ports clk_b]
set_clock_uncertainty 20 [get_clocks {clk_a clk_b}]
set_clock_groups -asynchronous -group clk_a -group clk_b

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan ports carry no data in functional mode
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
