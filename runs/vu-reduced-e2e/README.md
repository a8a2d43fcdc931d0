# Reduced vector unit end to end

`tests/e2e/run.sh` in a clean clone of commit 18734ce, run by `.ci/run` with an
empty HOME beside the full-size baseline's routing. The stock flow took the
reduced block (`vu_reduced`, 2,000 ps core period) to placement with its
stock chains. `flow/tpi_flow.sh` ran `insert` on that start, the stock clock
tree on the result and `reorder -stage cts` after it. The fault simulator,
structural check and chain bench then judged the stock start and the
reordered netlist. Routing is not in this run (see the README's known
issues).

## Insert and reorder

The block has 1,578 functional scan flops, so the budget is 15 TP-FFs, and all
15 were used: 21 0-control, 22 1-control and 39 observation points. The step
took 136 s (load 36 s, timing 7 s, selection 60 s, anchors 5 s, insertion
21 s, stitching 3 s). The four chains came out 399, 398, 398 and 398 long with
seven lockup latches, against 553 flops in the longest stock chain.

    chain  length  partitions                                                          latches
    0      399     core_clk_fall,mem_clk_fall,cfg_clk_fall,mem_clk_rise,cfg_clk_rise   5
    1      398     cfg_clk_rise,core_clk_rise                                          2
    2      398     core_clk_rise                                                       0
    3      398     core_clk_rise                                                       0

`reorder -stage cts` took 70 s, made 82 neighbour swaps and added 160 delay
cells. Shift hold from the tool's own timing with propagated clocks and
placement parasitics (ps):

| corner | before reorder | after |
|---|---|---|
| fast | -33.2 | +10.1 |
| slow | -3.3 | +38.7 |

The same report gives functional hold of -168 ps at the slow corner before
and after the reorder, which an OpenSTA session with the functional SDC does
not show on the full block; the tool's functional and capture figures after
the tree are listed as unexplained in the README.

## Coverage

Both netlists were simulated with 20,000 sampled faults (seed 1) over 32,768
patterns.

| figure | stock | inserted |
|---|---|---|
| collapsed faults | 45,803 | 46,995 |
| undetected in the sample | 4,367 | 1,637 |
| undetected, scaled to all faults | 10,001 | 3,847 |
| resistant | 1,758 | 697 |
| blocked | 1,124 | 221 |
| held | 891 | 228 |
| scan | 337 | 143 |
| clock | 0 | 105 |

The ratio is 0.385, sampled, under the bar of 0.5 on this block. The 105
sampled clock faults of the inserted netlist are clock-network faults that the
simulator does not credit to the shift, lockup-latch clock pins among them;
they were not examined further. The structural check
and all chain-bench tests (trace, flush with each clock late, unload, the
simulator's signature and the RTL logic BIST's) passed on the reordered
netlist.

## Route-stage reorder

The reduced block was taken further by hand, outside CI:
`tpi_flow.sh vu_reduced.mk vu-reduced vu-reduced-tpi --until route` (tool
files of commit 22d679f, 4 threads) ran insert, the stock clock tree,
`reorder -stage cts` and the stock routing, whose detailed router ended
clean after five iterations in 21 minutes (3,548, 373, 264, 16 and 0
violations). `reorder -stage route` then swapped one pair, added one delay
cell and touched 4 nets, and its ECO route stopped on DRT-1231:

    [ERROR DRT-1231] Pin u_vu.u_mem.bank_rdata\[52\]$_DFF_P_/SE does not have access point

The flop and `scan_en` were not touched by the reorder. The same stop came
with the untouched nets' guides cleared (the tool's way until then) and
with them kept. The tool files of commit f41d481 keep every guide, remove
the named net's wire and route again. Run on the same database (2 threads,
beside the full-size routing), the first attempt left 150 violations after
two iterations and stopped as before, and the second rerouted `scan_en` and
ended after five iterations:

| iteration | 0 | 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| violations, second attempt | 1,169 | 350 | 356 | 154 | 152 |

The report gives 150 routing violations, 5 nets routed and 4,812 s for the
ECO route, and shift hold at the fast corner going from -4.8 to 10.0 ps
(global-routing parasitics). The 150 violations were already there after
the first iteration of the first attempt, before `scan_en` was rerouted,
and the stock route had none; what they are was not examined. With the
guides cleared instead (same retry, 3 threads) the run ended with 300.

## Layers of the route stage

The route stage set the signal layers for both routers from the route
guides, taking the lowest and highest guide layer of 2,000 nets. Every pin
has a guide on M1, so the range started at M1, and `set_routing_layers`
wrote it over the range that the floorplan had stored in the block (M2 to
M7 for signals, M4 to M7 for clocks). The detailed router reads its
routing range from the block, so the ECO route treated M1, the layer of
the cells' pins, as a routing layer, unlike the stock route. Neither call
passes a layer (the stock route's log shows `detailed_route -output_drc ...
-output_maze ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5`),
so the two differ in the range that the block holds and in the end
iteration, 5 for the ECO route.

The reduced block was run again with the tool files of commit b697f3d
(`flow/orfs.sh vu_reduced.mk vu-reduced --until place`, then
`tpi_flow.sh vu_reduced.mk vu-reduced vu-reduced-tpi --until route`, three
threads, beside full-size routing). The stock detailed route ended clean
after five iterations (3,305, 338, 259, 1 and 0 violations) in 30
minutes. Its guides of signal nets lie on M1 (27,873), M2 (38,559), M3
(16,797), M4 (2,341), M5 (935), M6 (228) and M7 (1), so the route stage
would have set M1 to M6. At its own margins the route-stage reorder found
no scan input short (shift hold at the fast corner 11.1 ps against a 10 ps
margin) and kept the routing. With `-set hold_margin_ps 15` on the same
routed database it made six swaps and ten delay cells and touched 45 nets:

| tool | ECO route | violations by iteration | left | time |
|---|---|---|---|---|
| b697f3d (range from the guides, M1 to M6) | stopped at once | | DRT-0155 | |
| b697f3d with M1 to M7 set in its place | ended | 234, 138, 142, 0 | 0 | 1,073 s |
| 0f68f91 (range of the block, M2 to M7) | ended | 232, 138, 142, 0 | 0 | 1,032 s of 1,159 s |

The stop of b697f3d reads:

    [ERROR DRT-0155] Guide in net net916 uses layer M7 (14) that is outside the allowed routing range [M1 (2), M6 (12)] with via access on [M1 (2)].

With M1 to M7 forced into the range, the same reorder (46 nets) also
routed clean, so on this database M1 as a routing layer did no harm, and
the 150 violations of the earlier run were not reproduced. Their cause is
still not known: that run's database and router log are gone, and with
the current start the tool's margins leave the route stage nothing to
edit. Since commit 0f68f91 the route stage keeps the stored range and
refuses a routed database that has none.

With the fix, shift hold at the fast corner went from 11.1 to 15.4 ps
(global-routing parasitics). As the router's source reads, an incremental
route rips up no net that has wires in its first three iterations, so the
violations between new and old wires stay until the fourth, and an end
iteration of 5 leaves two for repair. Each iteration covers the whole die,
which is why 45 nets took 17 minutes. Signoff was not run on the
reduced block's result, and no full-size route-stage reorder was run.

In CI, `tests/cases/tpi/dev-route` routes a generated block of 102 scan
flops as the stock flow does and runs `reorder -stage route` with a hold
margin of 60 ps, which touches 188 nets. Signoff's routing group passes on
the stock and the edited database (0 rules, 0 of 1,048 signal nets open,
0 shorts), and the whole case takes five and a half minutes on three
threads beside full-size routing. With the tool files of b697f3d the
reorder stops there on DRT-0155 (an M6 guide outside M1 to M5).
