create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name mem_clk -period 2000 [get_ports mem_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
# cfg_clk is asynchronous and enters the core through a synchroniser
set_clock_groups -asynchronous -group {core_clk mem_clk} -group {cfg_clk}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set inputs [lsearch -all -inline -not -regexp [all_inputs] {core_clk|mem_clk|cfg_clk}]
set_input_delay 80 -clock core_clk [get_ports {din* cfg_in mode_sel rst}]
set_output_delay 80 -clock core_clk [get_ports {hit dout*}]
