# Start and baseline of the vector unit

The start is `3_place.odb` of the stock flow at the 1500 ps core period, made
by `make -C flow vu-baseline`. Its synthesis, floorplan and placement ran
with the flow files of commit d1f1bd3 and gave the same database, byte for
byte, as a run with those of commit 64e210a. The later changes of the SDCs
and hooks act only from the clock tree on (the SI exception needs scan flops,
which appear after the SDC is first read). The start was rebuilt from the
frozen files three times since, each time as run `6fc6fd74c5e8445b` with the
same key; its `3_place.odb` of 24 December has the SHA-256 checksum
`19bf76dbf285a089...a66d77f`. The baseline is the stock flow from that
start with the repair after the tree as its last repair (Baseline, below).
The RTL, configuration, SDCs and the scan, bank and clock-tree hooks are
frozen in `flow/vu.frozen.sha256`.

## Start

The block has 44,144 standard cells (6,232 um2) beside 4,452 tap cells and the
twelve banks (4,213 um2) in a core of 15,312 um2. Scan replacement turned all
6,295 flops into SDFH and SDFL, and the stock stitching cut them into 32
chains of 12 to 218 flops (`chains.tsv`). The chains keep clocks and edges
apart, so the small domains give short chains, and no chain has a lockup
latch. Slack at placement (`place.tsv`) comes from the committed SDCs with
placement parasitics, one corner a session and ideal clocks.

| figure | value |
|---|---|
| functional setup, slow corner | WNS -15.7 ps, TNS -149 ps, 23 endpoints |
| functional hold, fast corner | +17.2 ps |
| shift hold, fast corner | +17.2 ps |
| capture hold, fast corner | +17.2 ps |

Early signoff of the start (`signoff run signoff/vu.toml --early`) passed its
placement, exceptions and sdc checks. Its constrained check failed in
functional and capture modes while those SDCs removed setup as well as hold at
the SI pins, since the chain links from core_clk to mem_clk flops then had no
bound. The SDCs now remove only the hold check, and the early run was not
repeated. `place.png` shows the placement (flops red, other cells blue, banks
grey), `stages.tsv` the wall time and peak memory of each step.

## Clock tree

The repair after the tree started with 37 failing setup endpoints and ended
at +0.26 ps. Its hold part then met 2,631 failing endpoints and inserted
7,402 buffers, 5.0% of the cell area, and legalisation had to be allowed
unbounded moves (`flow/cts_post.tcl`). In the first attempts at 1500 ps the
flow still timed SI against the previous chain element in functional mode,
since the SI hold arcs carry no condition, and hold repair met 5,315 SI
endpoints (-109 ps, -94 ns), which had stopped the 1400 ps run at the buffer
limit (`runs/vu-period`).

An OpenSTA session with the shift SDC and placement parasitics on the
database after the tree found 135 SI pins within 10 ps of hold and a worst
of -74 ps, TNS -1.18 ns. That session holds `scan_en` at the port, so the
flops behind clock gates go untimed in it; the tool's own shift timing, which
holds the SE pins, is the one to compare with (`runs/vu-tpi`).

An OpenSTA session like the tool's, with the SE pins held rather than the
port so that the flops behind clock gates are timed, found 1,493 SI pins of
the stock chains failing shift hold at the fast corner after the tree, the
worst at -101.2 ps (placement parasitics). In the same kind of session
functional setup read -2.0 ps (3 endpoints) and functional hold -5.5 ps (35
endpoints); the cell area was 7,085.9 um2 (`runs/vu-tpi`).

`flow/measure.sh` on the netlist after the tree left 60,674 of 233,318
collapsed faults undetected (`coverage_cts_summary.txt`). The chain bench
passed on it (a zero-delay simulation), and the structural
check failed as on the start, at the first chain's missing lockup latch
between `scan_in[0]` (core_clk) and a falling-edge cfg_clk flop.

## Baseline

The baseline is run `fcea83e970fcd2b8`: the frozen start, the stock clock
tree and its repair (7,402 hold buffers, as below), the stock global route
with no repair after it, and detailed routing, which ended clean after nine
iterations (1 h 42 min on 6 threads). It ran with the settings that
`flow/common.mk` has held since commit 56b672e, then given on the command
line (`'GLOBAL_ROUTE_ARGS=... -allow_congestion' 'POST_GLOBAL_ROUTE_TCL='
DETAILED_ROUTE_END_ITERATION=16`). Its first global route had no overflow
(552,225 um of wire, M3 the fullest at 60%) and read -104.1 ps of setup and
-13.4 ps of hold.

It replaces the baseline routed with the repair hook (Routing with the
repair hook, below), which the requirements would not accept as the
baseline, because it is weaker than the stock flow gives without the hook.
The stock flow's own repair after global routing ends in an incremental
global route that ran over an hour without ending on this block. The hook
ran the same repair and then routed the block afresh, and that fresh route
detoured nets round the congestion that the repair's buffers and their
legalisation had made. The baseline read -598.9 ps of setup after it, three
of the four perturbed stock runs that reached it were left with 1,562 to
5,604 gcells over capacity (`runs/vu-noise`), and no tool result converged
through it (`runs/vu-tpi`). Without the hook the repair after the tree is
the last one, for the stock flow and the tool alike.

Signoff ran its timing, placement, routing and antenna groups on the
finished database (excerpt in `signoff_route_norepair.txt`), and
`flow/measure.sh` the routed netlist (`coverage_route_norepair_summary.txt`):

| check, signoff | value |
|---|---|
| functional setup WNS, slow (ps, endpoints) | -114.6, 55 of 13,105 |
| functional hold WNS, fast (ps, endpoints) | -21.6, 15 of 6,394 |
| shift hold WNS, fast (ps, endpoints) | -76.0, 955 of 8,643 SI pins |
| capture hold WNS, fast (ps, endpoints) | -117.0, 431 of 6,810 |
| routing, placement | pass, pass |
| standard-cell area (um2) | 7,085.9 |
| wire (um, signoff) | 455,610 |
| undetected faults (every collapsed fault) | 60,674 of 233,318 |

The slack check also failed on the 32 `scan_in` ports (hold cut, setup
timed), the electrical check on the unbuffered `scan_en` (about 6,900 pins),
and the clock check on slew at 7 flops at the typical corner (142.6 ps
against 60). The chain bench passed on the routed netlist, and the
structural check failed as on the start (no lockup latch at chain 0's change
from `scan_in[0]` to a falling-edge `cfg_clk` flop).

`flow/margins.sh` on the same run, with signoff's extraction, gave the
margins that the vector unit's settings now take: the 95th percentile of the
placement-to-route setup loss, over the endpoints within 100 ps of the
worst, was 104.7 ps (105 ps), and the 99th percentile of the shift-hold loss
from the tree to routing 34.7 ps (35 ps); split by link, 2.6 ps within a
clock-tree leaf (5 ps) and 35.0 ps on the others. Those databases were
lost with the build folder, and the baseline was built again from the
committed files (run key `0308413109a3435d`, detailed routing on 5 threads
beside two other detailed routes, clean after nine iterations as before).
Signoff read the same figures to the picosecond (-114.58 ps of setup at 55
endpoints, 955 SI pins short, 455,610 um of wire), and `flow/margins.sh
vu-baseline` gave the same margins:

    check setup endpoints 39 worst_placed_ps -15.7 p95_loss_ps 104.7 margin_ps 105
    check hold endpoints 9142 worst_placed_ps -101.2 p99_loss_ps 34.7 margin_ps 35

## Routing with the repair hook

Global routing found no overflow (552 mm of wire on 53,042 nets, M3 the
fullest at 60%). In the first attempt the stock repair after it fixed 16
slew violations, brought 46 failing setup endpoints to +0.25 ps, and
inserted 209 more hold buffers for 290 endpoints; the incremental global
route that follows that repair then ran for over an hour without ending.
OpenROAD's own tracker names the incremental route's run time as a known
cost at this size, so the flow now leaves that repair out
(`SKIP_INCREMENTAL_REPAIR = 1`, commit ab05f53), for the stock flow and the
tool alike, and the repair after the tree is the last one.

The routing stage was then run again from the same database after the tree
(run `eb8e24241bdf946e`). Global routing took 48 minutes beside the noise
runs. Detailed routing took 11 GB; with four noise runs routing beside it
the machine ran out of memory and the kernel stopped it after 52 minutes,
and it was started again from the global routes. Its first iteration ended
with 21,389 violations after about an hour on six threads, and it was
stopped in its second iteration once the repair hook below existed, since a
baseline without the repair after global routing is weaker than the stock
flow gives. Global routing without that repair read -104 ps of setup (TNS
-3.26 ns, 44 endpoints) and -13.4 ps of hold (9 endpoints).

The hook `flow/grt_post.tcl` (commit 3bc9774) runs the flow's repair steps
after global routing and then routes the whole block again instead of
incrementally. On the reduced block it added 2 repair and 98 hold buffers and
routed again within the 30 s of the hook. On the full block (run
`58a862e322b65954`, from the same database after the tree) the repair fixed
16 nets with 31 buffers, brought setup to +0.05 ps and added 210 hold
buffers in 704 s, but the fresh global route then left 13 overflows (M4, M6
and M7) after its 30 congestion iterations, against none before the repair,
with 607,593 um of wire against 552,225 um, and the stage stopped on
GRT-0116 after 73 minutes. The hook now keeps such a route and leaves the
overflow to the detailed router (commit 07de755); that has not been run,
and the tool's and the noise runs with the first hook were stopped before
they reached the same point.

The routing stage with that hook then ran from the same database after the
tree (run `0352a00143bef98a`, 7 threads, beside the tool's and the noise
runs' routings). Global routing and the hook took 50 minutes: the repair
added 55 buffers and 210 hold buffers, and the fresh route left 13
overflows (M4, M6 and M7) with 607,593 um of wire, after which the global
routes read -613 ps of setup (TNS -6.44 ns) and -57.6 ps of hold; the worst
path runs through a net that the fresh route took round congestion
(`runs/vu-tpi`, Routing). Detailed routing then ended clean:

| iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| violations after it | 30,632 | 7,138 | 6,774 | 346 | 29 | 5 | 11 | 0 |

The router took 3 hours 35 minutes (19 h 47 min of CPU) and the whole step
4 hours 14 minutes with a peak of 18.9 GB; it left 503,350 um of wire and
696,414 vias, and the antenna check found no violation.

## Routed with the repair hook

The stock finish followed (`6_final.odb`, 57,403 standard cells,
7,248.5 um2). Its final report, with extracted parasitics, read -598.9 ps
of setup (TNS -8.83 ns, 100 endpoints) and -54.0 ps of hold: the detailed
router kept the detour that the hook's fresh global route had made, and
no repair follows detailed routing in the stock flow. Signoff then ran its
timing, placement, routing and antenna groups on the routed database
(`signoff run signoff/vu.toml --only timing,placement,routing,antenna`,
excerpt in `signoff_route.txt`), which ended `SIGNOFF FAIL` with slack,
clocks, electrical and constrained failing and sdc, exceptions, corners,
parasitics, placement and routing passing.

| check, signoff | slow | typical | fast |
|---|---|---|---|
| functional setup WNS (ps), failing endpoints | -598.9, 100 | -58.9, 1 | met |
| functional hold WNS (ps), failing endpoints | -5.8, 1 | -34.0, 13 | -51.8, 80 |
| shift hold WNS (ps), failing endpoints of 8,643 | -110.4, 308 | -111.9, 593 | -110.6, 1,016 |
| capture hold WNS (ps), failing endpoints of 6,810 | -109.5, 411 | -93.7, 427 | -85.8, 517 |

Placement and routing passed, and the antenna check had nothing to judge
(the kit has no antenna rules). The electrical check failed on slew at
7,029 to 7,256 pins in every mode, the worst at the SE pins (about 250 ns),
which is the unbuffered `scan_en` of the README's known issues. The clock
check failed on port skew (17 or 18 of 997 port registers of `core_clk`
over 75 ps, worst 107 ps slow) and on clock slew at 22 flops at the typical
corner (144 ps against 60). The constraint check failed on the 32
`scan_in` ports, which are timed for setup with their hold cut, since the
functional and capture SDCs remove the SI hold checks.

`flow/measure.sh` on the routed netlist (`6_final.v`) found 60,680 of
233,380 collapsed faults undetected (`coverage_route_summary.txt`). The
chain bench passed its trace, flush (each clock late in turn), unload and
signature tests on the stock chains, and the structural check failed as
expected: chain 0 runs from `scan_in[0]` into a falling-edge `cfg_clk` flop
with no lockup latch.


## Margins of the routing with the repair hook

`flow/margins.sh vu-baseline3` compared the routed baseline (run
0352a00143bef98a, with signoff's extraction) with its placed and clock-tree
databases, as the specification's Margins section asks (OpenSTA, no
derate).

| margin | compared | endpoints | worst earlier slack (ps) | loss (ps) | margin (ps) |
|---|---|---|---|---|---|
| setup, slow | placement to route, within 100 ps of the worst | 39 | -15.7 | 49.3 (95th percentile) | 50 |
| shift hold, fast | clock tree to route, every SI pin | 9,142 | -101.2 | 39.8 (99th percentile) | 40 |

    check setup endpoints 39 worst_placed_ps -15.7 p95_loss_ps 49.3 margin_ps 50
    check hold endpoints 9142 worst_placed_ps -101.2 p99_loss_ps 39.8 margin_ps 40

In shift mode the case value of `scan_en` sits on the SE pins of the scan
flops. With it on the port, as in the shift SDC, OpenSTA timed only 2,863 SI
pins, because a clock gate whose SE is held at 1 passes no edge there. With
the SE pins held it times 9,142, and the routed database then reads
-110.6 ps at 1,017 SI pins, where signoff read -110.6 ps at 1,016. From
placement to routing the 99th percentile of the shift-hold loss is 99.1 ps,
most of it skew that the reorder already sees after the tree. Both margins
carry the weakness of the routed baseline: its setup kept the hook's detour.
The vector unit's settings now give 50 ps and 40 ps; every tool run recorded
before this section used the defaults of 20 ps and 10 ps.

## Repair after the fresh global route, a probe

To see whether a second repair could take back the detour of the hook's
fresh global route, an OpenROAD session loaded the routed baseline's
`5_1_grt.odb` with the flow's own settings (ORFS `load_design`), routed it
globally again with the hook's arguments, and then ran `repair_timing
-setup` between `global_route -start_incremental` and `-end_incremental`,
as the stock flow does.

| step | result |
|---|---|
| fresh global route of the same database, 4 threads | 37 overflows (13 in the flow's run), 608,150 um, 21.5 min with pin access |
| setup after it, global-route parasitics | WNS -176.6 ps, TNS -3,631.9 ps, 53 endpoints (the flow's run read -613 ps) |
| `repair_timing -setup` | no cell changed |
| `global_route -end_incremental -allow_congestion` | stopped, `GRT-0232 Routing congestion too high` |

So the setup that the routed baseline reads follows from which fresh route
the router happened to find, not from the repair, and an incremental route
after a repair fails on this block's congestion. A post-route repair in the
hook is not a fix at this utilisation. The block's congestion after the
tree's 7,400 hold buffers is the cause to remove, which changes the frozen
floorplan.

## Clock-tree latency by leaf, a probe

The baseline's clock tree was built again from the frozen start with the
frozen flow files (run `fcea83e970fcd2b8`, below); its repair found 2,631
hold endpoints and inserted 7,402 hold buffers, as recorded above. A probe
script (run-time only) read the database after the tree with placement
parasitics and took the earliest clock arrival, at the fast corner, of the
first register on each leaf net. The same script ran on the stock tree of
the tool's insert (`vu-tpi8-cts`, tool files of d4556f7):

| clock net | leaves | baseline mean, min, max (ps) | tool's insert mean, min, max (ps) |
|---|---|---|---|
| `core_clk_regs` | 72, 78 | 254.9, 232.8, 278.3 | 256.4, 234.0, 283.2 |
| `u_core.clock_x` | 50, 50 | 265.3, 226.5, 295.7 | 265.2, 226.4, 295.6 |
| `u_core.clock_a` | 31, 31 | 270.8, 240.2, 282.5 | 271.3, 240.7, 283.0 |
| `u_core.clock_wb[0]` to `[3]` | 136, 136 | 281.4 to 288.4, 226.3, 324.6 | 281.4 to 288.0, 226.4, 324.6 |
| `mem_clk_regs` | 34, 35 | 276.1, 249.0, 310.1 | 275.0, 243.8, 302.0 |
| `u_mem.m0_clock`, `u_mem.response_clock` | 59, 59 | 278.3 and 277.9, 234.2, 308.7 | 277.9 and 276.9, 233.7, 308.3 |
| `u_cfg.table_clock` | 20, 20 | 146.4, 134.4, 166.3 | 146.4, 134.4, 166.3 |

Within `core_clk` the leaves span 226 to 325 ps, and within one gated
write-back net up to 98 ps, while the write-back nets sit about 30 ps behind the
ungated one on average (the other gated nets 7 to 16 ps). Skew of that size between launching and capturing leaves is the likely cause of what the hold
repair after the tree pays for with 5% of the cell area (its worst
endpoint before it, at -85.5 ps, is `u_core.wb[1].data_q[374]`), and those buffers fill the rows next
to the banks. The tool's insert leaves the tree's latencies as they are
within 5 ps at every net's mean. An earlier comparison with a stock rerun
perturbed at placement (density 0.81, whose `core_clk_regs` leaves average
241.5 ps) had suggested that the tool's tree was later; against the
baseline's own tree it is not.

The tree builder's `-balance_levels` option was tried on the same start
(run `78628ce3338542d3`): this OpenROAD reports it as obsolete (CTS-0132)
and built the same tree, 7,402 hold buffers. No other tree setting has been
tried; one that cuts this skew would change the frozen flow after the start.
