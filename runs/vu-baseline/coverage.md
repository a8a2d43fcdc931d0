# Coverage profile of the stock vector unit

The fault simulator ran on the start's netlist (`3_place.odb` of the stock
flow at 1400 ps, written with `write_verilog`) with the stock chains, every
collapsed fault and 32,768 patterns, on 6 threads. It took 12 minutes 28
seconds and 231 MB. The routed baseline netlist did not exist yet. The logic
of the two netlists is the same, but the routed one will hold the repair
buffers, so its fault count will be somewhat higher; the profile is to be run
again on it.

    fsim -netlist 3_place.v -liberty (SS, three flavours, fakeram7_256x32)
         -top vu -settings (32 chains, scan_clock core_clk,
         capture_order core_clk mem_clk cfg_clk) -faults all -threads 6

| class | undetected faults | share of all faults |
|---|---|---|
| resistant | 46,134 | 19.9% |
| clock | 12,640 | 5.4% |
| blocked | 6,145 | 2.6% |
| held | 3,916 | 1.7% |
| scan | 1,151 | 0.5% |
| unobserved | 979 | 0.4% |
| macro_input | 930 | 0.4% |
| macro | 780 | 0.3% |
| tied | 40 | 0.0% |
| all | 72,715 | 31.3% |

Of 232,092 collapsed faults, 159,377 are detected (68.67%), and the signature
is `ea3da0e5` (`coverage_summary.txt`). The bar asks for at most 36,357
undetected faults after insertion, half of 72,715. Faults that no test point
can reach (clock, held, tied and macro, 17,376) are 24% of the undetected
ones and would be 48% of that bar. Almost all of the rest (46,134) are random
pattern resistant, which is what the points are for, so the bar needs about
36,400 of the 52,200 reachable undetected faults removed with 62 TP-FFs.
