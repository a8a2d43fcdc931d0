# Reduced vector unit through the stock flow

The reduced block (`vu_reduced`, two lanes and banks, four chains) ran through
`make vu-reduced` at its 2000 ps core period on two threads of a machine whose
other jobs kept all cores busy. It has 1,578 scan flops. With four chains for
three clocks and two edges, the stock stitching keeps the clocks apart and
puts each clock's falling flops ahead of its rising ones: 235 flops of
`cfg_clk`, two chains of 553 of `core_clk` and 237 of `mem_clk`.

| step | wall time | peak memory (MB) |
|---|---|---|
| synthesis (three steps) | 0:59 | 700 |
| floorplan (four steps) | 1:31 | 743 |
| placement (five steps) | 4:11 | 914 |
| clock tree and its repair | 2:16 | 861 |
| global routing and its repair | 8:01 | 1,050 |
| detailed routing | over 20 minutes, not finished | |

Global routing spent 332 s in pin access. Detailed routing ended its first
pass with 3,136 violations after about 20 minutes and was still working when
this record was written. CI allows the reduced block about eight minutes on
eight cores; at these rates it needs well over that, and the time on eight
free cores was not measured.

An earlier run of this block at 1000 ps, before the reduced block got a
period of its own, also needed 7 minutes for global routing and found 154
endpoints failing setup there, which led to the relaxed 2000 ps period.

The early signoff of its placed database passed the sdc, constrained,
exceptions and tap checks in all three modes:

    PASS  exceptions   3 of 3 items passed, 146 s
    PASS  constrained  26 of 26 items passed, 147 s
    PASS  sdc          34 of 34 items passed, 147 s
    SIGNOFF PARTIAL vu_reduced (not signed off): 4 passed; not applicable: lock

Not run: the full signoff of the routed reduced block, and `flow/test.sh` as a whole (its
freeze and proof tests were run on their own and passed, the planted faults
failed as intended).
