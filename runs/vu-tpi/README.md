# The tool on the full vector unit, 1500 ps start

`flow/tpi_flow.sh vu.mk vu-baseline vu-tpi` ran the tool on the frozen start
at 1500 ps and the stock flow on its result, with 8 threads beside the
baseline and noise runs. The insert step first ran with the tool files of
commit 3582a13 (the figures below) and again with those of commit 8d788a2 in
1,558 s on a busier machine (select 950 s); the two outputs are
byte-identical (`vu.v` and `vu.scandef` compared with `cmp`). The stock clock
tree then ran on that output with the flow files of commit ab05f53.
`reorder -stage cts` ran first with the tool files of commit 8e5a54e and
last with those of commit 428b0b9 (next sections). Routing of the last
result, `reorder -stage route`, signoff and the routed fault simulation are
the open parts of this record.

## Insert

| step | seconds |
|---|---|
| load | 73 |
| timing | 40 |
| select | 760 |
| anchors | 27 |
| insert | 271 |
| stitch | 17 |
| timing after | 22 |
| write | 1 |
| total | 1,210 |

    functional_flops  6295    tpff_budget  62    tpff_used  62
    control0_points   20      control1_points  34    observe_points  253

Selection took six points for each TP-FF of the budget (372) and sharing
packed 307 of them into the 62 TP-FFs; 11 were refused for the budget, 376
candidates for slack, 37 as scan paths and 2 as test controls. The 32 chains
hold 198 or 199 elements, with 21 lockup latches. Slack from the tool's own
timing, placement parasitics, ideal clocks (ps):

| mode | corner | check | before | after |
|---|---|---|---|---|
| functional | slow | setup | -15.7 | -2.3 |
| functional | fast | hold | 17.2 | 5.3 |
| shift | fast | hold | 17.2 | 14.4 |
| capture | fast | hold | 17.2 | 14.4 |

`place.png` shows the placement after insert, the tool's cells in green and
drawn larger.

## Coverage of the inserted netlist

`flow/measure.sh` ran every collapsed fault of the tool's netlist after
insert (`vu.v`, with its SCANDEF) and of the stock start, 32,768 patterns.

| class | stock start | inserted |
|---|---|---|
| resistant | 45,916 | 27,510 |
| blocked | 6,142 | 1,537 |
| held | 3,907 | 1,180 |
| scan | 1,140 | 68 |
| unobserved | 979 | 982 |
| macro_input | 922 | 906 |
| macro | 769 | 769 |
| clock | 0 | 42 |
| tied | 40 | 40 |
| all undetected | 59,815 of 230,472 | 33,034 of 233,148 |

The ratio is 0.552, against the bar of 0.5 (`coverage_insert_summary.txt`).
The structural check passed, and the chain bench passed its trace, flush
(with each clock late in turn), unload and signature tests on this netlist,
the RTL logic BIST included.

## Fuller TP-FFs

Six points for each TP-FF of the budget left most TP-FFs with three to five
observation taps, against the eight that one TP-FF serves under the sharing
rules. The initial solution's size became the setting `points_per_tpff`
(commit 3c24c41) and the insert step ran again on the same start with 12
and with 16, the most that one TP-FF serves (eight control and eight
observation points). Both ran with 4 rescoring processes at the lowest
priority beside the routing runs, so their times are long. `flow/measure.sh`
then ran every collapsed fault of each netlist with its SCANDEF, the
structural check and the chain bench.

| figure | 6 a TP-FF | 12 a TP-FF | 16 a TP-FF |
|---|---|---|---|
| points (0-control, 1-control, observation) | 20, 34, 253 | 86, 55, 381 | 143, 53, 399 |
| standard-cell area (um2, start 6,231.7) | 6,291.0 (+0.95%) | 6,315.8 (+1.35%) | 6,324.0 (+1.48%) |
| functional setup after, slow, tool's timing (ps) | -2.3 | -4.5 | -4.9 |
| tool estimate of undetected faults | 46,539 | 43,020 | 38,750 |
| undetected, resistant | 27,510 | 24,159 | 19,164 |
| undetected, all | 33,034 of 233,148 | 29,644 of 234,208 | 24,713 of 234,468 |
| ratio to the stock start (59,815) | 0.552 | 0.496 | 0.413 |
| insert step (s) | 1,210 | 1,605 | 1,878 (select 1,270) |

With 16 the structural check and every chain bench test passed as well
(`coverage_insert16_summary.txt`, `coverage_insert12_summary.txt`).

## Refill after sharing

On the reduced block sixteen did worse than six (placed, 20,000 sampled
faults of seed 1: 2,302 undetected against 1,586, stock 4,367), with twice
the resistant faults. Sharing keeps the front of the priority order and
refuses the rest, so the kept points lose partners that they were chosen
beside. The tool now rebuilds its model with the packed points and takes
further points that fit a TP-FF's free room (commit 08a0304). On the reduced
block that gave 1,062 with six and 2,142 with sixteen. The same on the full
start, each with `flow/measure.sh` (every collapsed fault, structural check
and chain bench, all passing):

| figure | 6, refill | 16, refill |
|---|---|---|
| tool files | commit 7b3841c | commit 7b3841c |
| rescoring processes | 6 | 6 |
| points (0-control, 1-control, observation) | 94, 76, 373 | 236, 135, 381 |
| standard-cell area (um2) | 6,318.3 (+1.39%) | 6,337.5 (+1.70%) |
| tool estimate of undetected faults | 44,819 | 39,830 |
| undetected, resistant | 27,542 | 22,171 |
| undetected, all | 33,063 of 234,292 | 27,733 of 234,846 |
| ratio to the stock start | 0.553 | 0.464 |
| insert step (s) | 1,712 (select 1,180) | 1,902 (select 1,410) |

`place_refill16.png` shows the placement after the sixteen-point insert,
the tool's cells in green and drawn larger; most sit in the logic
between the two rows of banks.

On the full start the refill added points that the simulator hardly credits
(six: 543 points against 307 for the same count of undetected faults), and
sixteen with the refill left more undetected than sixteen without it. The
two sixteen runs already differ before the refill: after the first exchange
round the model's cost was 41,630.8 with six rescoring processes and
41,675.6 with four, so the selection depends on the number of processes,
which it should not (listed in the README). The default is sixteen with the
refill, the only setting measured under the bar on both blocks at
placement.

The six-point refill result also went through the stock clock tree and
`reorder -stage cts` (`tpi_flow.sh vu.mk vu-baseline vu-tpi2 --until cts`,
commit 7b3841c). The reorder took 863 s (load 275, timing 118, reorder
460), ordered 37 runs, added 669 isolating and 183 delay cells, made 77
swaps and left 10 SI pins unmended for want of a site; its own timing read
-29.2 ps of shift hold at the fast corner after it. The standard-cell area
after it was 7,233.1 um2 (+2.1% on the baseline after the tree). The
simulator left 33,942 of 237,417 faults undetected on the reordered netlist
(0.559 of the stock block's 60,674 after the tree), and the structural
check and every chain bench test passed on it
(`coverage_reorder_cts_refill6_summary.txt`).

## Clock tree and reorder

The stock clock tree and its repair ran on the inserted database. Setup
repair started with 57 failing endpoints and ended at 0.0 ps; hold repair met
2,605 failing endpoints and inserted 7,358 buffers (+4.9% of the cell area),
against 37, +0.26 ps, 2,631 and 7,402 on the baseline.

`reorder -stage cts` took 717 s (load 92, timing 114, reorder 501). It made
837 neighbour swaps and added 2,616 delay cells on SI pins and lockup-latch D
pins (542 HB1xp67, 671 HB2xp67, 524 HB3xp67, 879 HB4xp67, about 216 um2,
3.5% of the start's cell area). Its shift-hold figures, from its own timing
with propagated clocks and placement parasitics (ps):

| corner | before | after |
|---|---|---|
| fast | -105.1 | -58.5 |
| slow | -201.7 | -201.7 |

The tool times the flops behind clock gates in shift mode by holding the SE
pins rather than the port. An OpenSTA session with the shift SDC as it is,
which holds the port, found only 99 SI pins within 10 ps on the same database
and 135 on the baseline's, because a clock gate with SE held at 1 passes no
edge there and its flops go untimed. The skew between the gated branches of
the stock tree and the rest is what most of these delay cells pay for.

After the reorder, the same kind of OpenSTA session found every SI pin at
10 ps or more of shift hold (worst +10.0 ps), but functional setup at the
slow corner at -262 ps and -1.09 ns TNS, against -8.8 ps and -17 ps before
the reorder; 450 of the delay cells stood 20 to 62 um from their drivers.
With the delay cells placed beside their drivers and at most 40 um away
(commit ac728eb), a second `reorder -stage cts` on the same database took
740 s, made the same 837 swaps, added 2,531 delay cells and left 486 pins
unmended for want of a site; functional setup then read -242 ps. Its worst
path runs from `scan_in[0]` through three HB4xp67 delay cells to the SI pin
of a falling-edge flop, a half-cycle path that the functional SDC times
because it keeps SI setup as the bound on chain links between clocks.

| check, OpenSTA, placement parasitics | before reorder | reorder, first | reorder, second |
|---|---|---|---|
| functional setup WNS, slow (ps) | -8.8 | -261.5 | -242.2 |
| functional setup TNS, slow (ps) | -17 | -1,094 | -1,229 |
| SI pins under 10 ps of shift hold, port held | 99 | 0 | 0 |

## Reorder after the tree, clock-arrival order

The tool's timing read -346 ps of functional setup after the tree where
OpenSTA read -8.8 ps. The tool read the SDCs before the tree was known to it,
so the port budgets counted from the ideal clock edge while the registers
saw 300 ps of insertion delay; on the reduced block this also showed as
-165 ps of functional hold at input ports. `reorder` now reads the SDCs with
the clock tree built (commit 8d788a2), so the budgets count from the mean
arrival at the registers as in the flow and in signoff.

An OpenSTA session on the tool's CTS database found 1,951 SI and lockup-latch
D pins under 10 ps of shift hold at the fast corner, and not one of them
shared a clock-tree leaf with the flop that fed it. The insert step orders
chains by placement before the tree exists, so a chain link crosses leaves
in either direction. `reorder -stage cts` now puts each run of FLOATING
flops of one partition in order of falling clock arrival, with the flops of
one leaf kept together, before any swap or delay cell (commit 65025ef).

Three faults of that pass were found on the full block and mended, each
from an OpenSTA path report on the reordered database:

| reorder run, tool commit | functional setup WNS, slow (ps) | cause |
|---|---|---|
| 65025ef, order only | -234.2 | a mid-chain flop took over the chain tail's 109 um wire to `scan_out[24]` (26.7 fF on its output) |
| a3f8d42, isolating cells on long new links | -234.2 | the same; the port link was not among those checked |
| 2333741, chain tail kept | not finished | the pass looped on a chain whose tail stood alone after a latch (fixed in 428b0b9) |
| 428b0b9 | -14.3 | |

The same run without the tail fix also moved a chain tail into mid-chain,
which took 22 fF off that flop's output and left functional hold at the fast
corner at -26.5 ps through it. The run of commit 428b0b9, on the same CTS
database (`build/flow/tpi/manual`, run by hand with the tool's settings of
`tpi_flow.sh`), took 1,106 s (load 374, timing 143, reorder 576).

| edit | count |
|---|---|
| runs reordered | 37 |
| isolating HB1xp67 beside the new driver of a link over 10 um | 666 |
| delay cells for shift hold (HB1 55, HB2 82, HB3 43, HB4 15) | 195 |
| delay cells grown | 23 |
| swaps | 80 |
| pins left unmended for want of a site | 15 rows, 4 pins |

| check, ps | before reorder | old reorder (8e5a54e) | reorder (428b0b9) |
|---|---|---|---|
| delay and isolating cells | 0 | 2,616 | 861 |
| functional setup WNS / TNS, slow, OpenSTA | -8.8 / -17 | -261.5 / -1,094 | -14.4 / -165 (31 endpoints) |
| functional hold, fast, OpenSTA | not read | not read | +7.4 |
| shift hold, fast, OpenSTA with SE pins held | -105.1 (tool) | -58.5 (tool) | -24.2, 3 endpoints |

Functional setup still lost 5.6 ps across the reorder, and three SI pins
stay short of shift hold at the fast corner because no site was free for a
delay cell near them. The flop outputs that lost a long scan wire were not
checked for functional hold one by one; the session above found none short.

`flow/measure.sh` ran every collapsed fault of the reordered netlist (with
its SCANDEF), the structural check and the chain bench. The structural check
passed, and the chain bench passed its trace, flush (each clock late in
turn), unload and signature tests, the RTL logic BIST included. The
simulator left 34,227 of 236,262 faults undetected
(`coverage_reorder_cts_summary.txt`); against the 33,034 of the netlist
after insert, the clock tree's buffers added 864 undetected clock faults and
the hold buffers and delay cells about 3,100 faults in all. The bar compares
with the stock block's netlist at the same stage, whose simulation waits on
its routed netlist.

## Against the baseline after the tree

The same OpenSTA sessions (one corner each, placement parasitics, clocks
propagated, SE pins held in shift mode) on the baseline's database after
the tree and on the tool's after the reorder, with cell areas from
`flow/cell_area.tcl`. Both come from the same flow files; neither is routed,
so this is no judgement of the routed bars.

| figure | baseline after the tree | tool after the reorder |
|---|---|---|
| functional setup WNS / TNS, slow (ps) | -2.0 / -2.6 (3 endpoints) | -14.4 / -164.8 (31 endpoints) |
| functional hold, fast (ps) | -5.5 (35 endpoints) | +7.4 |
| shift hold, fast (ps) | -101.2 (1,493 endpoints) | -24.2 (3 endpoints) |
| standard-cell area (um2) | 7,085.9 | 7,205.6 (+1.7%) |

Insertion added 59.3 um2 (+0.95% of the start's cell area), the clock tree
and its repair then about the same on both, and the reorder 53.7 um2.

The fault simulator on the baseline's netlist after the tree (stock chains,
every collapsed fault) left 60,674 of 233,318 undetected
(`runs/vu-baseline/coverage_cts_summary.txt`), so after the tree the ratio
is 34,227 / 60,674 = 0.564, against the bar of 0.5.

## Routing

The stock routing of commit ab05f53 (no repair after global routing) ran on
the reordered database (run `c706b5d95283535b`). Global routing found no
overflow, with 608,550 um of wire on 54,170 nets against 552,225 um on
53,042 for the baseline, M3 the fullest at 63%. Its detailed routing was
stopped with the baseline's.

With the repair hook of commit 07de755 (run `34962307a2845a01`, 7 threads
beside the baseline's routing) the first global route again had no
overflow (demand 863,279 of 1,971,729 tracks, against 777,673 for the
baseline). The repair after it then added 228 repair buffers and 1,026 hold
buffers (the baseline 55 and 210), and the fresh global route after the
detailed placement left 9,160 overflows after its 30 congestion iterations
(the baseline 13), with demand up to 1,063,316 and 764,650 um of wire
(baseline 607,593). What the legaliser moved to make room for the buffers
was not measured. Global-route figures after the hook:

| figure | baseline (`0352a00143bef98a`) | tool |
|---|---|---|
| setup WNS / TNS, slow (ps) | -613.2 / -6,437 | -159.9 / -5,795 |
| hold WNS, fast (ps) | -57.6 | -72.4 |
| standard-cell area (um2) | 7,248.5 | 7,447.0 (+2.7%) |
| overflow after 30 iterations | 13 | 9,160 |

The baseline's -613 ps path runs through a NOR2x1 whose input wire the
fresh route took round a congested region (248 ps of wire delay, 751 ps of
slew), which the repair before that route did not see. The detailed router
left 58,715 violations on the tool's result after its first iteration,
against 30,632 on the baseline. The tool's detailed routing was stopped in
its second iteration (39,703 violations at 60%) after 2 hours, since it
could not end within the time left and its memory was needed for the
current insert; the result it routed is in any case that of six points a
TP-FF without the refill. Signoff, the routed fault simulation and the
route-stage reorder at full size remain open.

## Selection independent of the process count, margins 50 and 40 ps

Selection used to depend on the number of rescoring processes: a refresh
rescored as many stale entries as there were processes and wrote every
result back into the order, so with more processes more entries came back
with fresh values. A stale head is now rescored alone, the batch's other
results are kept aside until the model changes, and ties go by net index,
then kind (commit fa43b30). The tool's tests insert on a three-lane block
with one and with three processes and compare every output
(`tests/tpi/threads.sh`; it fails on the previous selection). The full-size
figures of the earlier sections came from the previous selection and do not
reproduce with the current one.

`tpi_flow.sh vu.mk vu-baseline vu-tpi4 --until cts` (tool files of commit
22d679f, 10 rescoring processes, the vector unit's settings with the margins
of the specification, 50 ps of setup and 40 ps of shift hold) ran on the
start, rebuilt from the frozen files (44,144 standard cells, 6,231.7 um2,
the recorded figures). A second insert (`probe-margins20`) ran on the same
start with the same tool and settings but the old margins of 20 and 10 ps,
to separate the two changes. Each netlist went through `flow/measure.sh`
(every collapsed fault, structural check, chain bench; every check passed;
summaries in `coverage_insert_m50_summary.txt`,
`coverage_insert_m20_summary.txt` and `coverage_reorder_cts_m50_summary.txt`).

| figure | margins 50 / 40 | margins 20 / 10 |
|---|---|---|
| points (0-control, 1-control, observation) | 208, 154, 382 | 229, 145, 388 |
| refused for slack | 3,316 | 1,584 |
| standard-cell area (um2) | 6,336.6 (+1.68%) | 6,339.0 (+1.72%) |
| tool estimate of undetected faults | 44,131 | 38,917 |
| undetected, resistant | 25,495 | 20,946 |
| undetected, all | 31,003 of 234,838 | 26,509 of 234,904 |
| ratio to the stock start (59,815) | 0.518 | 0.443 |
| insert step (s) | 1,364 (select 1,109) | 1,280 (select 970) |

    mode        corner check  before  after   (tool's timing, placement parasitics, ps)
    functional  slow   setup  -15.7   -2.3
    functional  fast   hold    29.8   16.9
    shift       fast   hold    17.2   14.4

So the margins, not the new selection, moved the ratio over the bar: the
setup margin of 50 ps refuses about twice as many candidates for slack, and
the points taken in their place are worth less to the simulator. With the
old margins the current selection gives 0.443, under the bar of 0.5, on the
placed netlist.

The 32 chains hold 198 or 199 elements with 21 lockup latches.
`place_selection_order.png` shows the placement after the first insert, the
tool's cells in green and drawn larger.

The stock clock tree then ran on the first result (run `32fbd4e0445f9d11`)
and `reorder -stage cts` on it in 833 s (load 151, timing 50, reorder 626).
With the shift-hold margin of 40 ps in place of 10 the reorder added 5,379
delay cells (the six-point run of commit 7b3841c: 183) and 681 isolating
cells, made 1,123 swaps, and left 1,108 SI pins unmended for want of a legal
site. Its own timing (propagated clocks, placement parasitics, ps):

    mode        corner check  before   after
    functional  slow   setup    -7.8  -220.4
    shift       slow   hold    -99.9   -19.6
    shift       fast   hold   -107.4   -36.3
    capture     fast   hold   -148.2  -146.9

The standard-cell area rose from 7,197.3 um2 after the tree to 7,625.8 um2
after the reorder, +7.6% on the baseline after the tree (7,085.9 um2),
against the bar of 3%. The simulator left 32,949 of 239,074 faults
undetected on the reordered netlist (0.543 of the stock block's 60,674 after
the tree); the structural check and every chain bench test passed on it.
So a 40 ps shift-hold margin met by delay cells alone costs more than the
area allowance on this block, and the delay cells on SI pins lengthen the
half-cycle SI paths that the functional SDC times as setup.

The stock global route of the reordered database (`orfs.sh vu.mk
vu-tpi4-route --until grt`, run `620fc4ebdbb85eaf`, 10 threads) started at 15:49 and
was still removing overflow 70 minutes later: its first 30 extra
iterations did not clear it, it then dropped the clock nets' routing rules
(GRT-0273) and was in its eighteenth further iteration when this record was
taken, so no global-route figures of it are recorded. A result of the tool
files of commit 1c759c0 (margins 20 and 10 ps, six rescoring processes) had
ended the same stage with 2 overflows (GRT-0116), where the baseline's
first global route had none.

## Routing the current selection's results

The build folder was empty, so the start was rebuilt from the frozen files
(run `6fc6fd74c5e8445b`, the recorded 44,144 standard cells) and
`tpi_flow.sh vu.mk vu-baseline vu-tpi5 --until cts` ran the tool files of
commit 22d679f again with 14 rescoring processes. Insert took 1,518 s
(select 1,230 s) and gave the same database as `vu-tpi4` (same work folder
`3058e177b6654d8f`, same clock-tree run `32fbd4e0445f9d11`), and
`reorder -stage cts` repeated the earlier figures exactly (5,379 delay
cells, 1,108 SI pins unmended, 951 s). A second `reorder -stage cts` of the
same database (`probe-hold10`) ran with the shift-hold margin of 10 ps, the
tool's default, and everything else as the vector unit's settings give.

| figure after `reorder -stage cts` | margin 40 ps (`vu-tpi5`) | margin 10 ps (`probe-hold10`) |
|---|---|---|
| delay cells, isolating cells, swaps | 5,379, 681, 1,123 | 169, 681, 69 |
| SI pins unmended | 1,108 | 15 |
| functional setup, slow (ps, tool's timing) | -220.4 | -20.4 |
| shift hold, fast (ps, tool's timing) | -36.3 | -36.3 |
| standard-cell area (um2), against 7,085.9 for the baseline after the tree | 7,625.8 (+7.6%) | 7,249.9 (+2.3%) |
| reorder step (s) | 951 | 426 |

Both went into the stock global route with `-allow_congestion` added to
the flow's global-route arguments, so that a route with overflow would be
kept for the detailed router, as the repair hook's second route already is.
That flag does not stop OpenROAD's other recovery: when overflow remains
after the 30 extra iterations, the global router takes the non-default rule
off one congested clock net and runs 30 iterations again, net by net.

- `vu-tpi5-route` (run `20ec0b206b842750`): the first 30 iterations did
  not remove the overflow, and after the rules of three clock roots had
  been dropped 1,795 gcells were still over capacity (total overflow 2,490)
  at the 25th iteration of the second round. It was stopped after 67
  minutes.
- `probe-hold10-route` (run `4ff21f3838d74054`): the first global route
  ended without overflow after 19 extra iterations (6 minutes). The repair
  hook then added 89 repair buffers and 242 hold buffers (1,233 s of
  `repair_timing`), and its fresh global route left 1,485 to 2,932 gcells
  over capacity (total overflow 5,347 to 7,421) in its first round, dropped
  the rules of `mem_clk` and `clknet_0_mem_clk_regs`, and was stopped
  after 30 minutes. The baseline's fresh route had left 13 overflows.

So the 40 ps shift-hold margin met by delay cells makes the block
unroutable on its frozen floorplan, and the hook's fresh route does not
converge on the tool's result either.

The 10 ps result was then routed without the repair after global routing
(`orfs.sh vu.mk probe-hold10-norepair --from build/flow/vu-tpi5-cts --cts
build/flow/tpi/probe-hold10/reorder_cts/vu.cts.odb
"GLOBAL_ROUTE_ARGS=... -allow_congestion" "POST_GLOBAL_ROUTE_TCL="`, run
`22e1a773e25e91e7`, 14 threads). Its global route again had no overflow
(19 extra iterations, 6 minutes). This is not the baseline's flow, which
repaired after global routing, so its timing does not judge the bars; it
shows what the router and signoff make of the tool's cells.

    iteration   0       1       2       3      4    5    6    7    8    9    10   11   12   13   14
    violations  36,143  12,600  12,036  1,908  736  342  224  183  167  141  95   85   71   33   30

The router was in its sixteenth iteration, 2 hours 50 minutes in, when this
record was taken and the run ended with the work, so there is no routed
database, no finish and no signoff of a tool result.

The baseline's detailed router had 30,632 violations after its first
iteration and none after its eighth.

`flow/measure.sh` on the netlist that went into detailed routing (written
from `5_1_grt.odb`; detailed routing does not change the netlist) found
31,878 of 237,932 collapsed faults undetected
(`coverage_route_probe_hold10_summary.txt`), 0.525 of the routed baseline's
60,680 and 0.533 of the start's 59,815. The structural check passed (32
chains of 198 or 199 elements, 21 lockup latches, no violation), and so did
every chain bench test (trace against the simulator, flush with each clock
late in turn, unload, the simulator's and the RTL logic BIST's signatures).
`place_probe_hold10.png` shows the placement after `reorder -stage cts`, the
tool's cells in green.

Shift hold after the tree, by link, on the 10 ps database
(`endpoint_slack.tcl` with propagated clocks, the SE pins held, fast
corner; `shift_hold_links.tcl` for the launching register):

| link | SI pins | least (ps) | 1st percentile | 10th percentile | median |
|---|---|---|---|---|---|
| launch and capture on one clock-tree leaf net | 5,526 | 15.7 | 16.9 | 21.1 | 27.1 |
| other (other leaf, lockup latch or port) | 831 | -24.5 | 10.1 | 14.3 | 29.6 |

So a uniform margin of 40 ps asks for a delay cell on nearly every link,
where skew between leaves, which routing changes, concerns one link in
eight. The loss of each kind up to routing needs the routed database and
its extraction, and is not measured.

## The 10 ps result routed to the end

The build folder was empty again. The start was rebuilt from the frozen
files (run `6fc6fd74c5e8445b`, 18 minutes on 14 threads, the same
`3_place.odb` as recorded), and `tpi_flow.sh vu.mk vu-baseline vu-tpi6
--until insert` ran the tool files of commit 097dd58 in 1,638 s beside the
tool tests and a CI trial. Its database was byte-identical to that of
`vu-tpi5`, so the stock clock tree ran again as run `32fbd4e0445f9d11`.
`reorder -stage cts` with the 10 ps shift-hold margin (tool files of commit
ca77e81, whose changes since 097dd58 concern the route stage alone) gave the
earlier figures again: 169 delay cells, 681 isolating cells, 69 swaps and
15 SI pins unmended (685 s on one thread, beside the second reorder below).

### Shift-hold margin by link

A second `reorder -stage cts` of the same database kept the specification's
40 ps for links between clock-tree leaves and took 10 ps for links within one
leaf (`hold_margin_leaf_ps`, commit 097dd58).

| figure after `reorder -stage cts` | 40 ps every link (`vu-tpi5`) | 40 ps, 10 ps within a leaf (`probe-leaf10`) | 10 ps every link (`probe-hold10`) |
|---|---|---|---|
| delay cells, isolating cells, swaps | 5,379, 681, 1,123 | 610, 681, 124 | 169, 681, 69 |
| SI pins unmended (no legal site) | 1,108 | 108 | 15 |
| functional setup, slow (ps, tool's timing) | -220.4 | -17.0 | -20.4 |
| shift hold, fast (ps, tool's timing) | -36.3 | -36.3 | -36.3 |
| standard-cell area (um2), against 7,085.9 for the baseline after the tree | 7,625.8 (+7.6%) | 7,292.7 (+2.9%) | 7,249.9 (+2.3%) |
| reorder step (s) | 951 | 839 | 685 |

Every unmended pin was refused a delay cell for want of a legal site, most
of them at the write-back and bank data registers (`u_core.wb`,
`u_core.bank_wdata`, `u_mem.m0_wdata`, `u_mem.bank_rdata`), where the 40 ps
run had found no site either. The worst SI pin is at -36.3 ps in all three;
whether it is one and the same pin was not checked. After the reorder 3 SI pins have negative shift hold in the tool's
timing with 10 ps and 17 with the leaf margin.

### Why the repair hook's fresh route overflows

Two probes of the 10 ps database answered the question left open above.
With `flow/grt_fresh.tcl` as the hook, which routes the block afresh once
more with no repair between (run `cc3499a19c030654`, 2 threads), the second
route was the same as the first: no overflow after 19 extra iterations,
627,122 um of wire and the same usage on every layer. The stock hook
(`flow/grt_post.tcl`, run `7a55354e31b274b2`, one thread) then ran again.
Its repair inserted 175 buffers for slew and capacitance, 89 for setup and
242 for hold (2,328 s of `repair_timing`), and the legaliser after it moved
cells by 51,497 um in all and at most 64.8 um, which raised the placement's
half-perimeter wire length from 413,220 to 477,651 um (16%):

    Placement Analysis
    total displacement      51497.3 u
    average displacement        0.9 u
    max displacement           64.8 u
    original HPWL          413220.1 u
    legalized HPWL         477650.6 u
    delta HPWL                   16 %

The fresh route after it did not converge. Its congestion reports, written
every fifth extra iteration and overwritten in each round, held between
1,446 and 3,319 congested gcells, and it dropped the routing rules of three
`mem_clk` tree nets in turn (GRT-0273); it was stopped 150 minutes after
the run began. The first route's reports had 250 and 10 congested gcells at
its fifth and fifteenth extra iterations. So the overflow comes from the
repair's cells and the legalisation that makes room for them, not from
routing afresh. Whether the hook's wide displacement bounds add to it was
not tried. The baseline's
legalisation figures were not kept, so the same step has not been compared
on it.

### Routed to the end

The 10 ps database was then routed and finished without the repair after
global routing, as before (`orfs.sh vu.mk probe-hold10-drt16 --from
build/flow/vu-tpi6-cts --cts build/flow/tpi/probe-hold10/reorder_cts/vu.cts.odb
"GLOBAL_ROUTE_ARGS=... -allow_congestion" "POST_GLOBAL_ROUTE_TCL="
DETAILED_ROUTE_END_ITERATION=16`, run `c5cfea7692bb0ed9`, 14 threads).
The end iteration was set so that the run would end within the time at
hand; the router's default is 64. The global route again had no overflow
(865 s for the stage). The detailed router repeated the earlier run's
counts exactly and stopped after its seventeenth iteration with two
violations left, both M3 metal spacing between a signal and `VDD` near
(67.4, 67.2) and (67.4, 60.7) um:

    iteration   0       1       2       3      4    5    6    7    8    9    10   11   12   13   14   15   16
    violations  36,143  12,600  12,036  1,908  736  342  224  183  167  141  95   85   71   33   30   30   2

The router took 3 hours 18 minutes (16 hours of CPU, peak 22.8 GB); it
left 520,710 um of wire and 728,046 vias (the baseline 503,350 um and
696,414), and the antenna check found no violation. The stock finish took
3 minutes.

| figure | routed baseline (with the repair after global routing) | tool, 10 ps shift-hold margin (no repair after global routing) |
|---|---|---|
| detailed-routing violations left | 0 after 8 iterations | 2 after 17 (stopped by the set end iteration) |
| standard-cell area (um2) | 7,248.5 | 7,249.9 |
| functional setup, slow (ps, endpoints) | -598.9, 100 | -160.6, 119 |
| functional hold, fast (ps, endpoints) | -51.8, 80 | -33.8, 58 |
| shift hold, fast (ps, endpoints) | -110.6, 1,016 of 8,643 | -50.8, 25 of 8,729 |
| capture hold, fast (ps, endpoints) | -85.8, 517 | -134.3, 471 |
| undetected faults (every collapsed fault) | 60,680 of 233,380 | 31,878 of 237,932 (0.525) |

The two results went through different flows after the tree, so the table
does not judge the bars. The baseline's repair after global routing added
265 cells and its fresh route's detour, and the tool's result had neither;
against the baseline after the tree (7,085.9 um2) the tool's area is +2.3%.

Signoff ran its timing, placement, routing and antenna groups on the
finished database (`signoff run -j 4 signoff/vu.toml --only
timing,placement,routing,antenna`, excerpt in `signoff_route_hold10.txt`),
which ended `SIGNOFF FAIL`. Placement, parasitics, corners, sdc and
exceptions passed; the antenna check had nothing to judge. Routing failed
on the two M3 spacing violations that the router left. Slack failed as in
the table: functional setup at the slow corner is worst from
`u_core.bank_wmask[10]` to `u_core.bypasses[31]`, shift hold is worst at
`u_mem.bank_rdata[375]/SI` (-50.8 ps, launched by `u_mem.m0_wdata[167]`),
and capture hold fails at about as many endpoints as in the baseline but
48 ps worse at the fast corner (item 18 of the README's known issues). Two
failures are new against the baseline:

- capacitance at 11 pins in functional mode and 31 in shift mode, all but
  one (`u_core.bypasses[16]`) outputs of the tool's own buffers and control
  gates (`tpi_buf_724/Y` 34.8 fF, `tpi_ctl_442/Y` 49.0 fF, limit
  23.04 fF). The tool sizes them by fan-out, not by routed load, and the
  stock repair after global routing, which this run skipped, would have
  mended them;
- port buffers: 71 input ports meet logic with no buffer between, because
  the tool put control points on the port nets themselves, between the port
  and the stock input buffer (`tpi_ctl_19`, an OR2, now drives `input33`
  from `cfg_addr[0]`).

The clock check failed on slew at 7 pins at the typical corner, the worst a
lockup latch's clock pin (`tpi_lockup_15/CLK`, 198.8 ps against 60), where
the baseline failed at 22 flops.

The slew check failed on the unbuffered `scan_en` as in the baseline
(7,369 to 7,701 pins), the constraint check on 24 `scan_in` ports whose
hold the SDCs cut (32 in the baseline), and the port skew that failed in
the baseline passed.

`flow/measure.sh` on the finished netlist (`6_final.v`) gave the same
summary as on the netlist that went into detailed routing, line for line
apart from the run time (`coverage_route_probe_hold10_summary.txt`). The
structural check passed (32 chains of 198 or 199 elements, 21 lockup
latches, no violation), and so did every chain bench test. The placement
picture drawn from `6_final.odb` is byte-identical to
`place_probe_hold10.png`, since nothing was placed after the reorder but
fillers, which the picture leaves out.

### Margins measured on the routed result

`flow/margins.sh probe-hold10-drt16` compared the routed result, with
signoff's extraction, with its own placed and clock-tree databases as the
specification's Margins section does for the baseline, and
`hold_loss_by_link.tcl` split the shift-hold loss by link
(`shift_hold_links.tcl` on `6_final.odb`).

    check setup endpoints 40 worst_placed_ps -80.3 p95_loss_ps 50.2 margin_ps 55
    check hold endpoints 9228 worst_placed_ps -24.5 p99_loss_ps 32.3 margin_ps 35

| link | SI pins | median loss (ps) | 90th percentile | 99th percentile | largest |
|---|---|---|---|---|---|
| launch and capture on one clock-tree leaf net | 5,526 | -0.6 | 0.4 | 2.2 | 7.5 |
| other (other leaf, lockup latch or port) | 831 | -7.3 | 9.3 | 41.1 | 95.2 |

Links within one leaf lose almost nothing from the tree to routing, and
every one of the 25 SI pins that OpenSTA finds short after routing is on a
link between leaves. This is the tool's result, not the frozen baseline,
which the specification names as the source of the margins, so the vector
unit's settings are not changed on it. By the specification's rule (99th
percentile rounded up to 5 ps) this result asks for 5 ps within a leaf and
45 ps elsewhere, and that the setup loss of
about 50 ps appears without the repair hook's fresh route too.

A third `reorder -stage cts` with 40 ps between leaves and 5 ps within one
(`probe-leaf5`, 965 s) gave the same edits, slack and area as the 10 ps leaf
margin (610 delay cells, 108 unmended, 7,292.7 um2), since no link within
a leaf has less than 15.7 ps of shift hold after the tree. Every delay cell
of the leaf margins is on a link between leaves.

## Port and load rules, the block's own settings

`tpi_flow.sh vu.mk vu-baseline vu-tpi7 --until cts` ran the tool files of
commit d4556f7 (control points kept off port nets and port input buffers,
every cell of the tool sized by its load, isolating cells made buffers)
with the vector unit's settings (margins 50 and 40 ps), on the start of run
`6fc6fd74c5e8445b`, beside two noise runs in detailed routing (14 threads).
The stock clock tree ran as run `a429fff8f7c05b06` on four threads.

| figure | commit 22d679f (earlier record) | commit d4556f7 |
|---|---|---|
| control points (c0, c1), observation points | 362, 382 | 230 and 158, 380 |
| refused with PORT | not a rule | 320 |
| control gates moved to a larger drive | not a rule | 36 NAND2 (32 to x1, 4 to x2) |
| refused with LOAD | not a rule | 0 |
| undetected faults, placed (stock start 59,815) | 31,003 (0.518) | 30,251 of 234,896 (0.506) |
| insert run time | 1,364 s (select 1,109 s) | 2,097 s (select 1,688 s), beside the routing runs |

An OpenSTA session on the inserted database (placement parasitics, slow
corner) found all 877 outputs of the tool's cells at or below half their
`max_capacitance` except one lockup latch (`tpi_lockup_11/Q`, 26.2 fF
against 46.08), which the rule leaves at its drive.

`reorder -stage cts` (1,194 s, of which 175 s to load beside the routers)
with the 40 ps shift-hold margin:

    delay 5337    isolate 662    swap 1168    unmended 1256    overload 12    order 37

    mode        corner  check  before   after
    functional  slow    setup    -1.6   -50.4
    shift       slow    hold   -100.1   -14.6
    shift       fast    hold   -105.0   -29.1

The twelve `overload` rows are delay cells (HB1xp67 to HB4xp67, whose row
has one drive) at 11.8 to 16.0 fF against their 11.5 fF allowance. The
standard-cell area is 7,197.0 um2 after the tree and 7,629.3 um2 after the
reorder (+7.7% on the baseline after the tree, 7,085.9 um2), and the
reordered netlist leaves 33,774 of 239,144 faults undetected (0.565 of the
stock start; the delay cells add their own faults). The structural check and
every chain bench test pass on both netlists (`flow/measure.sh`). So the
40 ps margin on every link again puts a delay cell on nearly every link,
as in known issue 16, and this result was not routed.

![placement after reorder -stage cts, tool cells in green](place_d4556f7.png)

### With the leaf margin of the settings

After `hold_margin_leaf_ps` was set to 5 ps in the vector unit's settings
(commit a259baa, `runs/vu-noise`), `tpi_flow.sh vu.mk vu-baseline vu-tpi8
--until cts` ran again (tool files of d4556f7). Its insert (1,757 s)
wrote a database byte-identical to the one above, so the clock tree was the
same run, and `reorder -stage cts` took 536 s:

    delay 688    isolate 662    swap 159    unmended 117    overload 8    order 37

    mode        corner  check  before   after
    functional  slow    setup    -1.6   -15.5
    shift       slow    hold   -100.1   -14.6
    shift       fast    hold   -105.0   -43.5

The standard-cell area after the reorder is 7,304.7 um2, +3.1% on the
baseline after the tree, against +7.7% with 40 ps on every link. The
reordered netlist leaves 32,304 of 238,720 faults undetected (0.540 of the
stock start), and the structural check and every chain bench test pass on
it (`flow/measure.sh`). This
result was not routed for lack of time; whether the repair hook's fresh
global route converges on it is open (README, known issue 3).

### Through the repair hook, stopped in global routing

`tpi_flow.sh vu.mk vu-baseline vu-tpi8 --until route` took the 5 ps
leaf-margin result above (tool files of d4556f7, settings of a259baa) into
the stock routing with the repair hook, as the baseline was routed (run
`96f8e3a6ad731106`, 7 threads, beside a noise run in detailed routing).
The first global route had no overflow after 18 extra iterations
(637,935 um of wire, 348 s). The hook's repair then found 96 setup and 692
hold endpoints short, where the stock reruns at 0.81 and 0.79 found 49 and
154, and 62 and 410:

| step of the hook | tool result | stock rerun 0.81 | stock rerun 0.79 |
|---|---|---|---|
| repair_timing run time | 1,227 s | 152 s | 437 s |
| setup WNS after it (ps) | -29.1 | +0.5 | |
| hold WNS after it (ps) | -72.1, repair stopped (RSZ-0064) | +20.0 | |
| legalisation, total displacement | 76,740 um | 7,102 um | 20,892 um |
| HPWL after legalisation | +22% | +2% | +7% |

The fresh global route after it left about 2,500 gcells over capacity
after its 30 congestion iterations and went on dropping the clock nets'
routing rules one net at a time, as the 40 ps result had done. It was
stopped 1 h 50 min into the stage. So no tool result has yet gone through
the baseline's routing flow.

A probe then repeated the first global route of the tool's result and of
the 0.81 rerun with a hook that only lists the hold endpoints short of the
hook's 20 ps margin (runs `e695fb48ba52358a` and the same for 0.81, flow
files unchanged otherwise). It found 680 against 154, the same count as the
0.81 rerun's own repair, and 117 of them negative against 26:

| endpoints below 0 ps, by register | tool result | stock rerun 0.81 |
|---|---|---|
| `u_core.bank_wdata` | 31 | 0 |
| `u_core.w_vector` | 27 | 0 |
| `u_core.wb` | 23 | 0 |
| `u_core.a_fetch` | 22 | 0 |
| `u_core.b_fetch` | 10 | 0 |
| `u_mem.m0_wdata` | 0 | 26 |
| worst (ps) | -158.4, `b_exec[303]` to `w_vector[303]` | -21.9 |

They are functional flop-to-flop paths that the tool does not edit. On
placement parasitics after the tree (OpenSTA, fast corner) the worst one
holds with 46.4 ps in the tool's database, where the capture clock arrives
at 307.9 ps, against 79.5 ps and 269.1 ps in the 0.81 rerun, and the
reorder leaves it unchanged. So the stock clock tree of the tool's insert
already skews these registers by tens of picoseconds, and the global
route's parasitics turn that into the hold failures that the hook's repair
cannot mend. Why the tree differs there (the TP-FFs and lockup latches
join the same clock nets) has not been examined.

## Reorder cells kept with their links

The 5 ps leaf-margin netlist above had 417 isolating buffers whose output
drove nothing: a swap after the clock-arrival order fed their scan inputs
from the neighbour directly. Two changes of `reorder` followed, each run
with `bin/hahndorf-tpi reorder -stage cts` on the same tree database and
SCANDEF as that run (2 threads):

- commit 69b6d1b removes a buffer or delay cell of its own once its scan
  input is fed from elsewhere (`removed` rows), and isolates the links that
  a swap rewires as the order's links are;
- commit 94fdf78 isolates a far link only where the flop that feeds it has
  less setup slack than the setup margin or more load than the load
  allowance, and places a delay cell on a far link beside the scan input.

| figure | a259baa (recorded above) | removal | removal and isolation by need |
|---|---|---|---|
| isolate, removed, delay, swap rows | 662, 0, 688, 159 | 720, 701, 669, 278 | 58, 28, 772, 299 |
| unmended rows (SI pins) | 117 | 156 | 75 (19) |
| cells driving nothing | 417 | 0 | 0 |
| SI pins short after the reorder | 26 | 24 | 21 |
| functional setup, slow (ps) | -15.5 | -15.5 | -15.5 |
| shift hold, slow and fast (ps) | -14.6, -43.5 | -20.1, -59.4 | -77.4, -88.1 |
| standard-cell area (um2), on the baseline after the tree | 7,304.7, +3.1% | 7,303.9, +3.1% | 7,268.0, +2.6% |
| undetected faults, of the stock start's 59,815 | 32,304 (0.540) | 31,331 (0.524) | 31,325 (0.524) |
| run time | 536 s | 622 s | 1,028 s |

The removed buffers' 834 faults were the rise in the unobserved class
after the tree (981 placed, 1,837 after the reorder, 1,003 now). The worst
shift-hold figures of the last column come from one scan input,
`u_core.wb\[1\].data_q\[327\]$_DFF_P_/SI`, whose link now has no buffer
and found no legal site for a delay cell (an `unmended` row in each of the
four rounds, since such a pin is tried again each round); the next worst is
-34.0 ps. A first run of the second change judged a delay cell's link
after connecting it, so from the cell's unplaced origin; dev-order's new
far-link check caught it, and its figures matched the fixed run's except
for 79 unmended rows. The structural check and every
chain bench test pass on both new netlists (`flow/measure.sh`, summaries
`coverage_reorder_cts_69b6d1b_summary.txt` and
`coverage_reorder_cts_94fdf78_summary.txt`). These
results were not routed.

![placement after reorder with isolation by need, tool cells in green](place_isolate.png)

## Sixteen observation points a TP-FF, tried and dropped

The insert of the port and load rules refused 4,402 observation candidates
with BUDGET for want of room in a TP-FF (their estimated gains sum to
23,584 faults), while 22 of the 55 observing TP-FFs were full at eight
taps. A probe raised the tap limit to sixteen (a copy of the tool files of
commit 456972e with `observe_width` 16 in `tpi/select.tcl`, block settings
and start unchanged, 3 processes, 2,316 s beside a routing run and CI):

| figure | eight taps (d4556f7) | sixteen taps |
|---|---|---|
| observation points, control points | 380, 388 | 725, 380 |
| tool estimate of undetected faults after | 43,651 | 42,201 |
| standard-cell area, placed (um2) | 6,340.5 | 6,384.5 |
| collapsed faults | 234,896 | 236,928 |
| undetected, fault simulator | 30,251 (0.506) | 31,487 (0.526) |
| of them resistant | 24,725 | 26,080 |

The tool's estimate improved by 1,450 faults and the simulated count got
worse by 1,236, so the extra taps, each with a small estimated gain, do
not pay for the control points and compactor faults they displace, and the
estimate overrates them. The limit stays at eight. Why the estimate of an
observation point's gain is high has not been examined.

## Delay cells at the other end of their link

The reorder with isolation by need left 19 SI pins with no legal site for
a delay cell beside their preferred end, all in the rows
next to the banks where the stock hold repair after the tree had already
put most of its buffers (`u_core.wb[*].data_q`, `u_core.bank_wdata`,
`u_mem.m0_wdata`, `u_mem.bank_rdata`), and each was tried again in every
round. Commit deb80e8 places such a delay cell at the other end of its link
within the same distances and tries a pin with no site at either end only
once. `bin/hahndorf-tpi reorder -stage cts` ran on the same tree database
and SCANDEF (2 threads, 1,180 s beside two detailed routes):

| figure | 94fdf78 | deb80e8 |
|---|---|---|
| isolate, removed, delay, swap rows | 58, 28, 772, 299 | 58, 28, 781, 299 |
| unmended rows (SI pins) | 75 (19) | 9 (9) |
| scan inputs refused with `SLACK` (below the 40 ps margin) | 19 | 9 |
| shift hold, slow and fast, tool's timing (ps) | -77.4, -88.1 | -3.8, -24.3 |
| SI pins below 0 ps, OpenSTA, slow and fast (`flow/endpoint_slack.tcl`) | 2 and 5, worst -38.9 and -68.7 | 1 and 2, worst -3.8 and -24.3 |
| functional setup, slow (ps) | -15.5 | -15.5 |
| standard-cell area (um2) | 7,268.0 | 7,268.9 |
| undetected faults | 31,325 of 237,886 | 31,325 of 237,886 |

The nine new delay cells add no collapsed fault class, since each sits on a
branch that feeds one scan input, and the signature is unchanged. The
structural check and every chain bench test pass (`flow/measure.sh`,
`coverage_reorder_cts_deb80e8_summary.txt`). The worst pin left is
`u_mem.m0_wdata[324]/SI` at -24.3 ps, with no site at either end. This
result was not routed; the route below took the one of 94fdf78.

## Signoff's logic checks on the routed 10 ps result

Signoff's logic group had not run on a tool result. On the routed 10 ps
result (`probe-hold10-drt16`, tool files of ca77e81) it gave, with the
vector unit's configuration unchanged (excerpt in
`signoff_logic_hold10.txt`):

| check | verdict |
|---|---|
| equiv | pass in 36 s: 467 outputs, 6,300 registers' next states, clocks, edges and resets, and 516 bank inputs proved equal to the synthesised netlist with `scan_en` and `test_mode` at 0 |
| size | pass |
| structure | fail: the 21 lockup latches are not listed as allowed latches |
| crossings | fail: 4,044 functional and 4,081 capture crossings with no entry, and two synchronisers whose second stage is gated, in capture mode, by a TP-FF |
| clocks, electrical | fail as recorded above (lockup-latch clock slew, the unbuffered `scan_en`, the tool's cells over their capacitance limit) |

The crossings that lack an entry are mostly the block's own (`core_clk` to
`mem_clk` bank writes and reads, the configuration key), since the
configuration declares no crossing and no related clocks, and the lockup
latches to `scan_out`. The synchroniser finding is the tool's: a control
point ORs a TP-FF into the input-buffered `rst_core` and `rst_cfg` nets,
which are constant in test mode, and the synchronous reset gate between
the two stages of `u_core.sync_req` and `u_cfg.sync_ack` reads that net.
Functional mode is unchanged (equiv), and in capture mode the clocks pulse
one at a time, so the stages see no asynchronous change; the check,
though, allows only the design's resets and listed signals there. The
current selection puts the same kind of point on `rst_core`
(`tpi_ctl_531` in the result of the block's settings). Whether a point
on a reset net that reaches a synchroniser is refused, or listed as a
crossing entry for the tool's results, is open.

## The block's settings routed beside the baseline, no repair after global routing

The repair hook's fresh global route has not converged on any tool result
(above), so the result of the block's settings (tool files of 94fdf78,
which behave as those of 83c16ee: insert unchanged since d4556f7, settings
`tests/cases/tpi/vu.settings`) and the baseline were both routed from their
databases after the tree with the repair after global routing left out and
everything else the same:

    ./orfs.sh vu.mk vu-tpi9-route --from ../build/flow/vu-tpi8-cts \
      --cts ../build/flow/tpi/probe-isolate2/reorder_cts/vu.cts.odb \
      'GLOBAL_ROUTE_ARGS=... -allow_congestion' 'POST_GLOBAL_ROUTE_TCL=' DETAILED_ROUTE_END_ITERATION=16
    ./orfs.sh vu.mk vu-base-norepair --from ../build/flow/vu-baseline \
      --place ../build/flow/vu-baseline/results/asap7/vu/base/3_place.odb \
      'GLOBAL_ROUTE_ARGS=... -allow_congestion' 'POST_GLOBAL_ROUTE_TCL=' DETAILED_ROUTE_END_ITERATION=16

(runs `a889aac4d13b7a62` on 8 threads and `fcea83e970fcd2b8` on 6). The
second is not the baseline that the bars are judged against, which has its
repair steps on; it is the stock reference for this flow. Its tree repeated
the baseline's (7,402 hold buffers).

| first global route | stock reference | tool |
|---|---|---|
| wire (um) | 552,225 | 633,448 |
| overflow, track usage | 0, 39.4% | 0, 45.6% |
| setup WNS, TNS, slow (ps) | -104.1, -3,261 | -525.4, -6,526 |
| setup endpoints failing | 44 | 76 |
| hold WNS, TNS, fast (ps) | -13.4, -67 | -76.4, -2,001 |
| hold endpoints failing | 9 | 184 |
| standard-cell area (um2) | 7,215.7 | 7,397.9 |

The tool's result carries 15% more wire. Half-perimeter wire length after
the tree, summed by kind of net (probe script, run-time only), shows where:

| nets | stock reference | tool's insert after the tree | after `reorder -stage cts` |
|---|---|---|---|
| clock | 8,951 | 9,202 | 9,202 |
| functional, no scan input and no tool cell | 279,212 | 301,954 | 301,947 |
| feeding scan inputs and functional loads | 78,505 | 49,907 | 50,195 |
| feeding scan inputs alone | 428 | 2,266 | 10,733 |
| with a tool cell | | 21,420 | 39,169 |
| all | 367,096 | 384,749 | 411,246 |

The insert moves 34 existing cells by 11 um in all and leaves the nets of
the start that it does not touch at the same length (37,103 nets, 200 um
more). Over all nets the insert adds 17,653 um after the tree (4.8%), the
points' own nets more than the shorter restitched chains save, and the
reorder adds 26,497 um more (6.9%), in the nets around its 772 delay cells
and 58 isolating buffers and in the links of the clock-arrival order. (Nets change rows between the columns: 856 nets that fed a stock
chain link feed none after restitching.) The
worst setup path at the first global route ends at
`u_core.wb[2].data_q[338]` through two of the stock hold buffers of the tree
with 36 fF loads (a 593 ps slew at `_46311_/Y`). The worst hold endpoint is
the D pin of `tpi_lockup_14`, fed straight from `scan_in[6]` at the head of
its chain: the functional SDC removes hold checks at SI pins only, so it
times this test-only input against the port budget. Where the other hold
endpoints and the setup loss come from has not been examined.

### Routed to the end

Both detailed routes ended clean: the stock reference after nine
iterations (1 h 42 min, 6 threads), the tool's result after seventeen
(about 3 h 25 min, 8 threads, violations 35,695, 12,481, 12,605, 2,021,
760, 508, 361, 310, 189, 146, 90, 28, 15, 8, 7, 7, 0). Signoff ran the
timing, placement, routing and antenna groups on each finished database
(excerpts `../vu-baseline/signoff_route_norepair.txt` and `signoff_route_tpi9.txt`),
and `flow/measure.sh` the routed netlists:

| figure (signoff) | stock reference | tool, block's settings |
|---|---|---|
| functional setup, slow (ps, endpoints) | -114.6, 55 | -642.9, 103 |
| functional hold, fast (ps, endpoints) | -21.6, 15 | -35.3, 255 |
| shift hold, fast (ps, SI endpoints) | -76.0, 955 of 8,643 | -60.2, 8 of 8,728 |
| capture hold, fast (ps, endpoints) | -117.0 at 431 | -108.1 at 703 |
| routing, placement | pass, pass | pass, pass |
| standard-cell area (um2) | 7,085.9 | 7,268.0 (+2.6%) |
| undetected faults | 60,674 of 233,318 | 31,325 of 237,886 (0.516 of the reference) |
| structural check, chain bench | structure fails (stock chains) | pass, every test |

The tool's worst setup path is the one of its first global route
(`u_core.w_lmask[11]` to `u_core.wb[2].data_q[338]` through stock hold
buffers with long loads), and its functional hold fails mostly at the fast
corner on flop-to-flop paths (worst `u_core.wb[3].data_q[288]` to
`u_core.wb[2].data_q[288]`), with the chain-head lockup latch at the slow
corner. Capacitance fails at two pins, one a functional flop and one a
lockup latch; no added control gate or buffer is over its limit, which the
load rule of commit d4556f7 was made for. Shift hold fails at 8 SI pins,
the worst at -60.2 ps at `u_mem.m0_wdata[303]/SI`; links within one leaf lost
2.1 ps at the 99th percentile and the others 44.6 ps (`margins.sh`,
`hold_loss_by_link.tcl`). The reference's figures are of a flow without
the repair after global routing, so these rows compare the tool with the
stock flow run the same way, not with the frozen baseline. The placement
is that of `place_isolate.png`, since only fillers were placed after the
reorder.

## The margins of the baseline without the repair hook

The build folder was lost with the machine, and the start was rebuilt from
the frozen files (run key `6fc6fd74c5e8445b` as before, and again as
`0308413109a3435d` once `flow/common.mk` lost the hook; the stages up to
placement were carried over, since the change touches routing alone). The
baseline's tree repeated its recorded figures (2,631 hold endpoints, 7,402
hold buffers) and so did its first global route (552,225 um, setup -104.12
ps, TNS -3,261 ps). `tpi_flow.sh vu.mk vu-baseline vu-tpi --until cts` then
ran the tool files of deb80e8 with the settings of 56b672e (setup margin
105 ps, shift hold 35 ps, 5 ps within a leaf) on 6 threads beside three
detailed routes, and the stock global route followed (run
`80f4dbedafc22fa5`).

| figure | baseline | tool |
|---|---|---|
| insert (s) | | 1,525 (select 1,175) |
| TP-FFs, control and observation points | | 62, 112 and 384 |
| candidates refused with SLACK | | 1,803 |
| undetected faults on the placed netlist | 59,815 (start) | 35,444 of 234,158 (0.593) |
| undetected faults after the reorder | 60,674 (routed) | 36,098 of 237,171 (0.595) |
| setup WNS before the repair after the tree (ps, endpoints) | -67.0, 37 | -165.3, 45 |
| setup WNS after it | +0.26 | -35.5 (34 endpoints) |
| hold buffers of that repair | 7,402 | 7,354 |
| `reorder -stage cts` (s) | | 1,178 (load 220) |
| delay cells, isolating buffers, swaps, unmended SI pins | | 730, 73, 281, 8 |
| shift hold after the reorder, fast (ps, tool's timing) | | -23.8 (-105.7 before) |
| standard-cell area after the tree and reorder (um2) | 7,085.9 | 7,248.9 (+2.3%) |
| first global route: wire (um) | 552,225 | 623,808 |
| first global route: setup WNS, TNS (ps) | -104.1, -3,261 | -238.5, -5,550 |

The larger setup margin refuses 1,803 candidates for slack, and the placed
netlist leaves 0.593 of the start's undetected faults, against 0.506 with
the margins of 50 and 40 ps (tool files of d4556f7).

### A chain tail on a critical path

The tool's tree starts its repair 98 ps further from closure than the
baseline's, and the repair stops at -35.5 ps. After it, the worst paths at
the slow corner (placement parasitics, propagated clocks, a probe script
run on both databases) all start at `u_core.a_exec[204]` and end at
`u_core.out_data[*]`, through 36 cells none of which the tool added. The
same path holds with 46.6 ps in the baseline and fails by 42.4 ps in the
tool's result. The difference sits at the launching flop:

    baseline:  2   1.9   46.2   97.8  621.9 v u_core.a_exec[204]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    tool:      3  26.7  316.5  216.1  740.2 v u_core.a_exec[204]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

    Load pins
     _53378_/B input (NAND2x1_ASAP7_75t_SL) 0.48-0.99 (14, 55)
     place10678/A input (BUFx3_ASAP7_75t_L) 0.44-0.61 (13, 54)
     scan_out[13] output port pin 4.00 (128, 58)

The flop is the tail of chain 13, and its QN drives the `scan_out[13]` port
118 um away on the functional net itself, 21 fF of wire on a weak flop. The
stitching puts the tail wherever placement order ends the slice and never
isolates the port's wire, and `reorder` keeps the tail in place. The
earlier routed result's worst path (`u_core.w_lmask[11]`, -642.9 ps) and its
capacitance failure at `u_core.b_fetch[209]` (53.4 fF) are likely the same
kind, which was not checked, since that database is gone.

## Scan-out buffers and the narrowed synchroniser rule

Two changes followed. Each chain's tail flop now drives its `scan_out` port
through a scan-out buffer beside it, sized by the load rule (commit
c185ba6), and selection refuses control points on the logic between a
synchroniser's stages and on its combinational fan-in, such as the reset
that clears the second stage. That rule first took every first stage's
whole fan-out as between-stage logic, and on the full block it refused
9,140 candidates as `SYNC` (60 TP-FFs, 94 control and 290 observation
points), because the block's crossing registers (`u_core.keys`,
`u_core.bounds`) capture only from `cfg_clk` and feed wide logic. Since
commit 9b3f5f2 the logic counts as between the stages only where it
reaches the D pin of one register alone. That run was stopped after its
tree, and `tpi_flow.sh` ran the tool files of 9b3f5f2 (run key
`cb3b042c38a9d5d8`, 6 threads, beside three detailed routes and a CI trial):

| figure | baseline | deb80e8 | 9b3f5f2 |
|---|---|---|---|
| insert (s) | | 1,525 | 2,804 (select 2,324) |
| TP-FFs, control and observation points | | 62, 112 and 384 | 62, 396 and 387 |
| candidates refused with SLACK, SYNC | | 1,803, 0 | 4,108, 4 |
| scan-out buffers | | | 24 (all BUFx2; 8 chains end on a lockup latch) |
| undetected faults, placed netlist | 59,815 (start) | 35,444 (0.593) | 28,513 of 234,954 (0.477) |
| setup WNS before the repair after the tree (ps, endpoints) | -67.0, 37 | -165.3, 45 | -72.9, 42 |
| setup WNS after it | +0.26 | -35.5 | 0.0 |
| hold buffers of that repair | 7,402 | 7,354 | 7,395 |
| `reorder -stage cts` (s) | | 1,178 | 822 |
| delay cells, isolating buffers, swaps, unmended SI pins | | 730, 73, 281, 8 | 726, 78, 274, 7 |
| shift hold after the reorder, fast (ps, tool's timing) | | -23.8 | -24.4 |
| functional setup after the reorder, slow (ps, tool's timing) | | -42.4 | -17.1 |
| standard-cell area after the tree and reorder (um2) | 7,085.9 | 7,248.9 (+2.3%) | 7,277.9 (+2.7%) |
| undetected faults after the reorder | 60,674 (routed) | 36,098 (0.595) | 28,791 of 237,910 (0.475) |
| first global route: wire (um) | 552,225 | 623,808 | 633,107 |
| first global route: setup WNS, TNS (ps) | -104.1, -3,261 | -238.5, -5,550 | -124.6, -6,133 |
| first global route: hold WNS (ps) | -13.4 | -50.7 | -50.4 |

The scan-out buffers take the port wires off the tail flops, and the repair
after the tree closes setup as it does on the baseline. The selection of
deb80e8 had put its point of largest estimated gain (2,553 faults) on the
buffered `rst_cfg`, which clears the `cfg_clk` synchroniser's second stage.
That point is now refused, and the TP-FFs carry 396 control points instead of
112, and the placed netlist leaves 0.477 of the start's undetected faults
with the specification's 105 ps setup margin; how much of the change comes
from that one refusal was not isolated. The insert took 47 minutes
here, 38 of them in selection on a machine running three detailed routes;
the run-time bar is not met.

After the tree and the reorder the netlist leaves 0.475 of the routed
baseline's undetected faults, and the structural check and every chain
bench test pass on it (`coverage_reorder_cts_9b3f5f2_summary.txt`; the
placement is `place_9b3f5f2.png`, TP-FFs and the tool's cells in green).
At the first global route setup WNS is within 21 ps of the baseline's,
inside the spread of the perturbed stock runs at that stage (2.33 sigma,
226 ps, `runs/vu-noise`), but TNS is -6,133 ps against -3,261 ps, beyond
that spread (2,086 ps), and hold WNS is -50.4 ps against -13.4 ps, beyond
its 45 ps. The wire is 14.6% longer than the baseline's. The result has not
been detailed-routed.

The flow's report times both corners in one session. A probe script
(run-time only) read each database's global routes back (`read_guides`),
estimated parasitics from them and timed one corner at a time with the
functional SDC:

| figure, one corner a session | baseline | 9b3f5f2 |
|---|---|---|
| setup WNS, TNS, slow (ps) | -17.5, -204 | -27.7, -508 |
| hold WNS, fast (ps) | -30.0 | -19.6 |
| negative of the 300 worst hold endpoints | 239 | 212 |

Both worst setup paths run from `u_core.x_op[4]` to `u_core.out_data[*]`,
which the tool does not edit, and nearly all hold endpoints are the
block's own `u_core.bank_wdata` to `u_mem.m0_wdata` bank paths (203 of the
tool's 212). This probe reads the baseline 97 ps more optimistic than
signoff did after routing, so it only compares the two databases with
each other; which paths give the flow's -50.4 ps of hold was not examined.
