set design fallchain
set chains 1
set scan_clock clkA
set capture_order {clkB clkA}
