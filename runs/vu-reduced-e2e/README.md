# Reduced vector unit end to end

`tests/e2e/run.sh` at commit 886a758, on 6 threads beside other jobs. The
stock flow took the reduced block (`vu_reduced`, 2,000 ps core period) to
placement with its stock chains. `hahndorf-tpi insert` ran on that start, the
stock flow built the clock tree of the result, and the fault simulator,
structural check and chain bench judged both netlists. Routing was not run.

## Insert

The block has 1,578 functional scan flops, so the budget is 15 TP-FFs, and all
15 were used: 15 0-control, 11 1-control and 34 observation points. The step
took 198 s (load 46 s, timing 11 s, selection 89 s, anchors 6 s, insertion
39 s, stitching 4 s). The four chains came out 399, 398, 398 and 398 long with
seven lockup latches, against 553 flops in the longest stock chain.

    chain  length  partitions                                                          latches
    0      399     core_clk_fall,mem_clk_fall,cfg_clk_fall,mem_clk_rise,cfg_clk_rise   5
    1      398     cfg_clk_rise,core_clk_rise                                          2
    2      398     core_clk_rise                                                       0
    3      398     core_clk_rise                                                       0

Slack from the tool's own timing with placement parasitics and ideal clocks
(ps):

| mode | corner | check | before | after |
|---|---|---|---|---|
| functional | slow | setup | 219.6 | 243.2 |
| functional | slow | hold | 46.6 | 22.4 |
| functional | fast | setup | 250.4 | 262.3 |
| functional | fast | hold | 17.5 | 6.4 |
| shift | fast | hold | 17.5 | 16.5 |
| capture | fast | hold | 17.5 | 16.5 |

Functional hold fell from 17.5 to 6.4 ps at the fast corner before any hold
repair; the flow's repair after the clock tree is what the bar is judged on,
and it was not measured here.

## Coverage

Both netlists were simulated with 20,000 sampled faults (seed 1) over 32,768
patterns. The stock one is the start; the other is the tool's result after the
stock clock tree.

| figure | stock | inserted |
|---|---|---|
| collapsed faults | 45,875 | 47,055 |
| undetected in the sample | 5,824 | 4,073 |
| undetected, scaled to all faults | 13,359 | 9,583 |
| resistant | 1,812 | 1,570 |
| held | 857 | 256 |
| blocked | 1,108 | 249 |
| clock | 1,419 | 1,592 |
| scan | 369 | 160 |

The ratio is 0.717, short of the bar's 0.5 on this block. Most of the gain is
in the held and blocked classes, where control points on held inputs and on
constant nets open logic that the stock block never excites. The resistant
class, the comparators that the points are meant for, fell by 13% only. The
clock class grew with the clock-tree buffers, which hold faults of their own
that no pattern reaches.

## Chains

The structural check passed, and the chain bench flushed every chain with each
clock late in turn, matched four unloads of the fault simulator and the RTL
logic BIST's signature over 8 patterns.

![placement](place.png)

Flops are red, other cells blue and the banks grey.
