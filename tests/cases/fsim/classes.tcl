set design classes
set chains 2
set scan_clock clk
set capture_order {clk}
set held {mode 1}
