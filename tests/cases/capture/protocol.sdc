source [file join [file dirname [info script]] .. .. .. flow capture_clocks.tcl]
set capture_period [capture_clocks {clk_a clk_b} 6000]
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_a [expr {0.05 * $capture_period}] [get_ports d]
