set chains 2
set scan_clock clkA
set capture_order {clkB clkA}
