source [file join [file dirname [info script]] .. .. .. flow capture_clocks.tcl]
capture_clocks {clk_a clk_b} 6000
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_a 0 [get_ports d]
