# Coverage profile of the stock vector unit

The fault simulator ran on the start's netlist (`3_place.odb` of the stock
flow at 1500 ps, written with `write_verilog`) with the stock chains, every
collapsed fault and 32,768 patterns, on 4 threads beside other jobs, through
`flow/measure.sh` at commit 3ab2dc7. It took 859 s. The routed baseline's
netlist holds the repair and hold buffers as well, so its fault count is
higher; the bar compares the two start-stage netlists, which carry the same
logic as the routed ones (see the known issues of the README).

| class | undetected faults | share of all faults |
|---|---|---|
| resistant | 45,916 | 19.9% |
| blocked | 6,142 | 2.7% |
| held | 3,907 | 1.7% |
| scan | 1,140 | 0.5% |
| unobserved | 979 | 0.4% |
| macro_input | 922 | 0.4% |
| macro | 769 | 0.3% |
| tied | 40 | 0.0% |
| clock | 0 | 0.0% |
| all | 59,815 | 26.0% |

Of 230,472 collapsed faults, 170,657 are detected (74.05%), 12,640 of them
on the clock paths of chain flops, which stop the first shift
(`detected_shift_clock`). The signature is `7cf6e2ff`
(`coverage_summary.txt`). The bar asks for at most 29,907 undetected faults
after insertion, half of 59,815. Faults that no test point can reach (held,
tied and macro, 4,716) are 8% of the undetected ones. Almost all of the rest
(45,916) are random-pattern resistant, which is what the points are for.

An earlier profile of the 1400 ps start, with clock-network faults counted
undetected, gave 72,715 of 232,092 (12,640 of them clock).
