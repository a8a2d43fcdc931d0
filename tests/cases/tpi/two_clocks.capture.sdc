# One capture period holds one pulse of each clock in capture_order, clk_a
# then clk_b, one shift period (2000 ps) apart and each high for half of it.
create_clock -name clk_a -period 4000 -waveform {0 1000} [get_ports clk_a]
create_clock -name clk_b -period 4000 -waveform {2000 3000} [get_ports clk_b]
set_clock_uncertainty 20 [get_clocks {clk_a clk_b}]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# scan ports are idle during a capture
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
