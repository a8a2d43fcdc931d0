set design reconverge
set chains 1
set scan_clock clk
set capture_order {clk}
set held {mode 1}
