# one pulse of each clock in capture_order, a shift period (2000 ps) apart
create_clock -name core_clk -period 6000 -waveform {0 1000} [get_ports core_clk]
create_clock -name mem_clk -period 6000 -waveform {2000 3000} [get_ports mem_clk]
create_clock -name cfg_clk -period 6000 -waveform {4000 5000} [get_ports cfg_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
