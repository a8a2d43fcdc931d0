set design clocktree
set chains 1
set scan_clock clk
set capture_order {clk}
