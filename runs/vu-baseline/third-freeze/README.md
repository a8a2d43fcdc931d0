# Start and baseline after the third freeze

The vector unit and its stock flow were frozen a third time at commit
40af6f0. The configuration handshake of the vector unit no longer has the
core reset (commit 78aa8c9), the `scan_en` tree is built by placement
clusters ahead of the resize step's repair (`flow/resize_pre.tcl`), and the
kept cells' supply pins are connected after the power grid
(`flow/pdn_post.tcl`). The other flow files are the second freeze's. The
capture SDC changed to the BIST controller's gap at commit bd9e697, but the
layout flow does not read it. The start and the baseline were built from
the frozen files as run `27334b1dcebe3f3d` (`flow/orfs.sh vu.mk
vu-baseline`, 14 threads).

Before the two flow changes, the mended RTL was laid out once with the
second freeze's flow files (run `b9c57801c20869dd`). Its signoff and
settling check found the `scan_en` chain and the unconnected supply pins
that the flow changes remove. Its figures are kept below for comparison.

## Start

`3_place.odb` has the SHA-256 checksum `49cbd1233b1ef53f...1728ba388`. The
block has 44,275 standard cells (6,252.6 um2) against 44,368 (6,287.1 um2)
on the second freeze's start. The handshake change touched three flops,
and synthesis then gave 44,373 cells, so every later step is a different
placement. `scan_en` reaches its 6,306 SE pins through 256, 32 and 4 cluster
buffers below the port buffer, where the stock repair alone had built 115
buffers, 19 of them in series to the farthest pin. The 6,295 scan flops
and the 32 chains are the same as before (`chains.tsv`).

| figure, placement parasitics | second freeze | this start |
|---|---|---|
| functional setup, slow corner | -12.9 ps, TNS -231 ps, 26 endpoints | -0.4 ps, TNS -0.6 ps, 2 endpoints |
| functional hold, fast corner | +29.9 ps | +30.0 ps |
| shift hold, fast corner | +17.2 ps | +17.2 ps |
| capture hold, fast corner | +29.9 ps | +30.0 ps |

`place.png` shows the start (flops red, other cells blue, banks grey).
Signoff's early run on it passed its sdc, constrained and exceptions checks
in all three modes (`signoff_early.txt`).

## Clock tree and global routing

| step | first freeze | second freeze | `b9c57801c20869dd` | this freeze |
|---|---|---|---|---|
| failing hold endpoints after the tree | 2,631 | 2,765 | 2,662 | 2,700 |
| hold buffers | 7,402 | 8,659 | 6,821 | 7,776 |
| legalisation after the repair, total displacement | 41,700 um | 106,000 um | 31,667 um | 48,080 um |
| half-perimeter wire after the tree | 367,100 um | 453,800 um | 353,290 um | 373,678 um |
| first global route | no overflow, 552,225 um | 1,350 gcells over, 776,623 um | no overflow, 524,425 um | no overflow, 564,631 um |

The global routing stage finished in 293 s, with the empty incremental
route of `flow/grt_pre.tcl` skipped as before. The second freeze's
congestion did not come back with the new netlist, with or without the
cluster tree. Which of the second freeze's changes, if either, made its
placements congest was not settled by the single runs of each.

## Baseline

The detailed router finished clean after eight iterations (26,431, then
6,601, 5,768, 101, 13 and 13 violations, then none) in 59 minutes on 14
threads with a peak of 22.1 GB, leaving 465,661 um of wire. Signoff ran on
the finished database in 9 min 39 s with `--record`, which wrote its main
figures to `runs/signoff.csv` (`signoff_route.txt`):

| figure | first freeze (`0308413109a3435d`) | `b9c57801c20869dd` | this freeze |
|---|---|---|---|
| functional setup, slow | -114.6 ps, 55 endpoints | -95.2 ps, 47 | -79.9 ps, 47 |
| functional hold, fast | -21.6 ps, 15 endpoints | -8.3 ps, 25 | -6.4 ps, 3 |
| shift hold, fast | -76.0 ps at 955 of 8,643 SI pins | -58.1 ps at 1,016 | -46.5 ps at 933 of 8,640 |
| capture hold, fast | -117.0 ps, 431 endpoints (in-phase SDC) | -8.3 ps, 15 | -6.4 ps, 3 |
| clock slew at the typical corner, over 60 ps | 7 flops | 8 flops, 69.8 ps | 17 flops, 157.9 ps |
| slew over 320 ps at the slow corner | | 34 pins | 260 pins, 643.8 ps |
| standard-cell area | 7,085.9 um2 | 7,077.3 um2 | 7,138.6 um2 |
| IR drop | | not counted | 0.49% (3.4 mV) |

Design, bench, coverage, mutants, gatesim, equiv, structure, crossings,
grid, ir, lvs, drc, routing, placement, power, corners, parasitics, sdc,
constrained and exceptions pass. Capture hold fails only on the same-clock
paths that also fail functional hold. Capture setup fails on the 32
`scan_in` paths against their bound of one core period (-3.24 ns) and on
one output, `mp_ready` from the `core_clk` register `u_core.bank_req` (-545
ps at the slow corner): its output delay of 35% of the 12 ns capture period,
4,200 ps, is more than the gap of 4,000 ps between the `core_clk` and
`mem_clk` pulses. The clock check fails on 17 flop clock pins, led by a
13-flop leaf of `u_core.clock_wb[2]` near the top edge, and the electrical
check on 260 pins at the slow corner, on functional nets and chain links,
many of them buffered by the placement repair (for example
`u_core.wb[1].lmask_q[4]` driving six buffers), and none of them on the
`scan_en` tree. The same checks failed in the run before the flow changes with 8
and 34 pins. Why this placement left more was not examined.

`margins.txt` holds `flow/record.sh`'s placement-to-route margins of this
run on the flow's own extraction (setup 95 ps, shift hold 55 ps). The
settings keep the first freeze's margins, since no tool result has run on
this start.

## Scan-enable settling

`flow/settle_timing.sh` timed `scan_en` to all 6,306 SE pins (6,295 scan
flops, 11 clock gates) with signoff's parasitics (`settle.txt`). Against a
controller cycle of 2,000 ps the worst setup slack is 1,092.2 ps at the
slow corner (at `u_mem.u_icg_request/SE`) and the worst hold slack 2,025.8
ps at the fast corner, so the settling is met.

In the run before the flow changes (`settle_b9c57801.txt`) setup missed by
281.9 ps at the slow corner at `u_mem.bank_rdata[329]$_DFF_P_/SE`. The
stock repair had built `scan_en` as a chain, 19 buffers in series (BUFx16f
and BUFx24, each driving 47 to 69 loads and the next buffer), which took
2,042 ps from the port to that pin. On the start, with placement
parasitics and ideal clocks, the chain left 190.9 ps of setup slack at the
slow corner and the cluster tree 1,421.1 ps.

## The run before the flow changes

Run `b9c57801c20869dd` routed clean in 59 minutes on 13 threads and was
signed off in 10 min 21 s (`signoff_route_b9c57801.txt`). Besides the
figures above, its grid check failed on the 20 supply pins of the ten kept
cells (the revision tie cells and the two crossing buffers), which were on
no net because `global_connect` skips instances marked dont_touch
(ODB-0383), and its ir check could not count their current and stopped.
The GDS connected them by abutment to the rails, and signoff's LVS passed.

`stages.tsv` gives each step's wall time and peak memory in this freeze's
run.
