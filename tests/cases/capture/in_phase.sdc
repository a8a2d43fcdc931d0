# both clocks pulse together, as the capture was timed before the protocol
create_clock -name clk_a -period 6000 [get_ports clk_a]
create_clock -name clk_b -period 6000 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_a 0 [get_ports d]
