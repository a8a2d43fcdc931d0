# Placement noise of the vector unit

The noise runs repeat the baseline from its own floorplan (synthesis, bank
placement, taps and grid copied) with only the placement density changed.
`make vu-noise` runs the densities of `DENSITIES` in `flow/Makefile` (0.785 to 0.82), and
`flow/noise.py` takes their final metrics and the baseline's into a table of
each compared figure with its standard deviation and 2.33-sigma allowance.

The global placer raises a density below the uniform density of the cells over
the free core area to that value, and on this block that is 0.78 in the first
global placement and 0.75 in the second, so the baseline itself runs at those
values although it asks for 0.68. The steps start above 0.78.

The runs were started three times at 1500 ps, each time from the baseline's
floorplan as it then stood, and stopped when the flow files changed under
them. The last set ran from the floorplan of the 1500 ps baseline, and each
was carried on from its own clock tree into routing with the flow files of
commit ab05f53, which leave out the repair after global routing as the
baseline does. A sixth density, 0.785, was added beside the five.

The repair after the clock tree ended every run with setup met; the spread
of its hold repair is what the area bar will be judged against.

| run | setup endpoints failing before repair | setup WNS after (ps) | hold buffers | cell area added by hold repair |
|---|---|---|---|---|
| baseline (0.68) | 37 | +0.26 | 7,402 | +5.0% |
| 0.785 | 44 | +0.20 | 8,903 | +6.0% |
| 0.79 | 50 | +0.81 | 7,764 | +5.2% |
| 0.80 | 40 | +0.11 | 7,334 | +4.9% |
| 0.81 | 48 | +1.64 | 7,511 | +5.0% |
| 0.82 | 38 | +0.10 | 8,084 | +5.4% |
| 0.83 | 50 | +0.44 | 9,712 | +6.5% |

Over the seven runs the hold buffers have a standard deviation of 892, and
the area they add one of 0.6 points of the start's cell area.

At 0.83 global routing stopped with congestion (GRT-0116, 244 overflows, the
worst on M6; 717,105 um of wire against 552,225 um for the baseline), so
that density is past what the floorplan routes. Detailed routing takes 11
to 15 GB a run on this block, and with five of them beside the baseline the
machine ran out of memory: the kernel stopped the baseline's detailed route
first, which was restarted from its global routes, and the noise runs were
then stopped to leave room and time for the baseline and the tool's result:
0.79 and 0.80 during their first detailed-routing iteration, 0.81 and 0.82
after global routing, 0.785 during it. The runs at 0.79 to 0.82 keep their
global routes and start again from them (`orfs.sh` stamps global routing
apart from detailed routing). Those global routes lack the repair after
global routing, as the baseline's did, so the five runs from 0.785 to 0.82
were started once more from their databases after the tree with the repair
hook of commit 3bc9774; they were stopped in global routing once that hook
had failed on the baseline (`runs/vu-baseline`). So no noise run has a
routed result yet, and the standard
deviations of routed setup, hold, DRC and area and their 2.33-sigma
allowance remain unmeasured.

## Global routing with the repair hook

The five runs from 0.785 to 0.82 were started once more from their
databases after the tree with the hook of commit 07de755, which keeps a
congested route for the detailed router, on two threads each at low
priority beside the baseline's and the tool's routings, and stopped after
global routing (`orfs.sh --until grt`). At 0.785 the setup repair was still
working after 2 hours and the run was stopped for memory. The wrappers of
0.80 and 0.82 were stopped by the kernel when memory ran out, but their
routers went on and wrote their databases and metrics.

`flow/noise.py --stage grt` on the runs that finished, with the baseline's
routing of the same flow files (`0352a00143bef98a`), the figures after the
hook's repair and fresh global route:

| figure | baseline | 0.79 | 0.80 | 0.81 | 0.82 | sigma | 2.33 sigma |
|---|---|---|---|---|---|---|---|
| setup WNS, ps | -613.2 | -557.7 | -446.7 | -61.2 | -493.7 | 218.02 | 507.99 |
| setup TNS, ps | -6,437 | -17,070 | -7,361 | -960 | -18,749 | 7,547 | 17,585 |
| hold WNS, ps | -57.6 | -54.4 | -56.3 | -34.7 | -72.0 | 13.34 | 31.08 |
| standard-cell area, um2 | 7,248.5 | 7,310.9 | 7,289.3 | 7,242.8 | 7,334.5 | 39.54 | 92.12 |
| overflow after the fresh route | 13 | 1,562 | 5,604 | 0 | 4,321 | | |
| wire (um) | 607,593 | 747,034 | 697,502 | 589,830 | 800,105 | | |
| hold buffers of the repair | 210 | 512 | 160 | 230 | 34 | | |

Every run's first global route had no overflow. The spread comes from the
fresh route after the repair, which detours nets round congested regions
that the repair never saw: the run without overflow reads -61 ps and the
others several hundred. These are four perturbed runs and the baseline, and
they are global routes, not signed-off routed results, so they set no
allowance. They show that the hook's fresh route, not the placement,
dominates the noise of this flow at global routing.

An earlier run at 0.80 and 1400 ps, stopped during the repair after the
tree, stood at -80 ps against -35 ps for the baseline after the same number
of moves, so the density alone moves setup by tens of picoseconds there.

## First routed noise runs

The build folder had lost the earlier noise runs, so 0.81 and 0.79 were
run again from the baseline's floorplan with the frozen flow files
(`orfs.sh vu.mk vu-noise-D --from ../build/flow/vu-baseline PLACE_DENSITY=D`
in `flow/`,
7 threads each, side by side). Both reproduced their earlier clock trees
(7,511 and 7,764 hold buffers) and global routes (589,830 um of wire with
no overflow, and 747,034 um with 1,562 overflows after the hook's fresh
route). The hook's legalisation after its repair moved cells by 7,102 um
in all at 0.81 (HPWL +2%, 285 repair buffers) and by 20,892 um at 0.79
(+7%, 661 buffers).

### 0.81

Detailed routing ended clean after nine iterations in 1 h 57 min (peak
18.5 GB):

| iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|---|
| violations after it | 32,001 | 7,787 | 6,779 | 411 | 56 | 10 | 7 | 7 | 0 |

The finish report reads setup -92.6 ps (TNS -1.77 ns), hold -26.5 ps,
7,242.8 um2 of standard cells (flow metric, as the baseline's 7,248.5) and
491,032 um of wire. Signoff (`--only timing,placement,routing,antenna`,
excerpt in `signoff_route_0.81.txt`) ended `SIGNOFF FAIL` on the same four
groups as the baseline:

| check, signoff | 0.81 | baseline |
|---|---|---|
| functional setup, slow (ps, endpoints) | -92.6, 51 | -598.9, 100 |
| functional hold, fast | -28.0, 35 | -51.8, 80 |
| shift hold, fast (of 8,643 SI endpoints) | -78.9, 912 | -110.6, 1,016 |
| capture hold, slow | -62.0, 351 | -109.5, 411 |
| clock slew, typical | 40 pins, worst 196.3 ps | 22 flops, 144 ps |

So the routed setup of the stock flow moves by about 500 ps between two
placements, as the global routes had shown, and the clock-slew failure is
the flow's own (40 pins here, none of them the tool's).

`flow/margins.sh vu-noise-0.81` and `flow/hold_loss_by_link.tcl` on this
run:

    check setup endpoints 42 worst_placed_ps -17.0 p95_loss_ps 38.5 margin_ps 40
    check hold endpoints 9142 worst_placed_ps -125.4 p99_loss_ps 44.2 margin_ps 45

| link | SI pins | median loss (ps) | 90th percentile | 99th percentile | largest |
|---|---|---|---|---|---|
| launch and capture on one clock-tree leaf net | 2,693 | -0.7 | 0.4 | 2.6 | 18.9 |
| other (other leaf, lockup latch or port) | 3,602 | -8.9 | 15.0 | 47.6 | 66.5 |

The vector unit's `hold_margin_leaf_ps` (5 ps) comes from the first row,
because the baseline's routed database was not kept. With one routed noise
run no allowance is set; the specification asks for five.

### 0.79 and 0.80

0.79 was started again from its stamped global routes
(`flow/resume.sh vu.mk vu-noise-0.79 PLACE_DENSITY=0.79`, 7 threads, beside
the tool's routing). Its detailed router repeated itself: violations after
each iteration were

| iteration | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| violations | 33,906 | 12,570 | 11,237 | 1,620 | 832 | 707 | 429 | 412 | 393 | 367 | 367 | 278 | 268 | 268 | 233 | 214 | 203 | 1,354 |

and it was still routing 4 h 30 min in when this record was taken, so it
ends with the work again. 0.80 was rerun from the baseline's floorplan
(5 threads) and reproduced its earlier tree (7,334 hold buffers) and
global route: the hook added 160 hold buffers, its legalisation moved
cells by 23,738 um (HPWL +7%), and the fresh route left 5,604 overflows
on 697,502 um of wire. It entered detailed routing and ends with the work
too. Both keep their global routes in the build folder. Only the run at
0.81 is routed, so the allowance is still not set, and the three runs
whose fresh route overflowed (0.79, 0.80, 0.82) are the ones whose
detailed routing has not converged within the time at hand.

## Runs in the baseline's flow without the repair hook

The repair hook after global routing was removed from the baseline's flow
(`runs/vu-baseline`, Baseline), so the runs above no longer match it. The
build folder had been lost with the machine, and the five densities 0.785 to
0.82 ran again from the rebuilt baseline's floorplan (`orfs.sh vu.mk
vu-noise-D --from ../build/flow/vu-baseline PLACE_DENSITY=D`, two threads
each, 0.83 left out since it overflowed even before the hook). Their trees
repeated the recorded hold-buffer counts (8,903, 7,764, 7,334, 7,511 and
8,084). `flow/noise.py --stage grt` on their first global routes and the
baseline's:

| figure | baseline | 0.785 | 0.79 | 0.80 | 0.81 | 0.82 | sigma | 2.33 sigma |
|---|---|---|---|---|---|---|---|---|
| setup WNS, ps | -104.1 | -236.3 | -178.4 | -92.2 | -121.6 | -344.5 | 97.07 | 226.18 |
| setup TNS, ps | -3,261 | -3,852 | -2,771 | -3,041 | -4,331 | -5,150 | 895 | 2,086 |
| hold WNS, ps | -13.4 | -14.9 | -18.7 | -64.1 | -21.9 | -36.3 | 19.38 | 45.16 |
| standard-cell area, um2 | 7,215.7 | 7,322.5 | 7,249.3 | 7,215.2 | 7,217.8 | 7,257.8 | 41.6 | 97.0 |

Without the hook every first global route ended without overflow, and the
setup spread at this stage halves (sigma 97 ps against 218 ps with the
hook). These are global-route figures, where the detailed router has not yet
moved anything; the routed allowance needs the five detailed routes.

### 0.80 and 0.81 routed

The runs at 0.80 and 0.81 went through detailed routing beside the
baseline's (5 threads each, about three hours), clean after nine and ten
iterations (29,074, 6,677, 5,806, 226, 31, 4, 4, 6, 0 and 31,148, 7,225,
6,498, 337, 100, 26, 16, 14, 14, 0 violations). Signoff (excerpts in
`signoff_route_0.80_nohook.txt` and `signoff_route_0.81_nohook.txt`):

| figure, signoff | baseline | 0.80 | 0.81 |
|---|---|---|---|
| functional setup, slow (ps, endpoints) | -114.6, 55 | -129.9, 54 | -105.9, 103 |
| functional hold, fast (ps, endpoints) | -21.6, 15 | -67.3, 79 | -24.1, 25 |
| shift hold, fast (SI pins short of 8,643) | 955 | 919 | 993 |
| capture hold, fast (ps, endpoints) | -117.0, 431 | met (slow: -104.4, 443) | -66.3, 441 |
| routing, placement | pass, pass | pass, pass | pass, pass |
| standard-cell area (um2) | 7,085.9 | 7,085.4 | 7,088.0 |

`flow/noise.py` on the three finished runs (the flow's final report, both
corners in one session) gives a setup WNS sigma of 12.2 ps, TNS 495 ps,
hold 26.8 ps and area 1.4 um2. Three samples are too few for the
specification's allowance, and 0.785, 0.79 and 0.82 were not started,
since a detailed route here takes three hours beside two others. So two of
the five routed runs exist, and the allowance is not set.

### 0.785, 0.79 and 0.82 routed, and the allowance

The build folder had been lost with the machine again. The baseline was
rebuilt to its floorplan from the committed files (run key
`0308413109a3435d`, as recorded), and 0.785, 0.79 and 0.82 ran from it
(`orfs.sh vu.mk vu-noise-D --from ../build/flow/vu-baseline
PLACE_DENSITY=D`, 5 threads each, side by side). Their first global routes
repeated the recorded figures to the picosecond (setup WNS -236.3, -178.4
and -344.5 ps). Detailed routing ended clean in each:

| run | violations after each iteration | time | peak memory |
|---|---|---|---|
| 0.785 | 31,234, 8,133, 7,111, 379, 91, 22, 21, 2, 0 | 3 h 05 min | 27.5 GB |
| 0.79 | 30,363, 7,430, 6,432, 308, 75, 4, 4, 0 | 2 h 49 min | 16.2 GB |
| 0.82 | 33,921, 8,953, 8,211, 637, 109, 48, 7, 7, 0 | 3 h 09 min | 16.7 GB |

The flow's own final report (`flow/noise.py` on the three run folders) reads
setup WNS -330.5, -247.2 and -439.7 ps, TNS -5,287, -4,346 and -7,948 ps,
and hold -18.9, -18.9 and -42.9 ps, so the routed setup of this flow moves
by more than 300 ps between placements, as the first global routes had
shown (-104 to -345 ps).

Signoff (`--only timing,placement,routing,antenna`, excerpts in
`signoff_route_D_nohook.txt`) failed on the same four groups as the
baseline's and passed routing and placement:

| figure, signoff | 0.785 | 0.79 | 0.82 |
|---|---|---|---|
| functional setup, slow (ps, endpoints) | -330.5, 74 | -247.2, 82 | -439.7, 102 |
| functional hold, fast (ps, endpoints) | -19.8, 48 | -19.6, 59 | -45.3, 43 |
| shift hold, fast (SI pins short of 8,643) | 1,048 | 1,081 | 903 |
| standard-cell area (um2) | 7,192.7 | 7,119.5 | 7,127.9 |

The worst setup path of 0.785, 0.79, 0.80 and 0.82 starts at a `w_lmask`
register and ends in the write-back queue (`wb[*].data_q`) or the bank write
data; 0.81's starts at `wb_count` and the baseline's at `x_op`. Why these
placements lose more on the `w_lmask` fan-out was not examined.

`flow/noise.py --table figures.tsv`, over the baseline and the five runs
(signoff's figures; the rows of the baseline, 0.80 and 0.81 come from their
committed excerpts, the others from `--row` on each `report.json`):

| figure | baseline | 0.80 | 0.81 | 0.785 | 0.79 | 0.82 | sigma | 2.33 sigma |
|---|---|---|---|---|---|---|---|---|
| setup WNS, ps | -114.6 | -129.9 | -105.9 | -330.5 | -247.2 | -439.7 | 136.44 | 317.91 |
| setup TNS, ps | -3,702 | -3,748 | -4,585 | -5,286 | -4,346 | -7,914 | 1,575 | 3,669 |
| hold WNS, ps | -21.6 | -67.3 | -24.1 | -19.8 | -19.6 | -45.3 | 19.45 | 45.31 |
| routing violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| standard-cell area, um2 | 7,085.9 | 7,085.4 | 7,088.0 | 7,192.7 | 7,119.5 | 7,127.9 | 41.62 | 96.97 |

So a routed result of the tool is within the noise of the baseline where its
functional setup WNS is no worse than -432.5 ps (-114.6 - 317.9), its setup
TNS no worse than -7,371 ps, its functional hold no worse than -66.9 ps, and
it has no routing violation. The baseline is the best of the six runs in
setup; the allowance is wide because three of the five placements lose
130 to 325 ps more than the baseline on the same paths.

The routed result of record of the tool (`a889aac4d13b7a62`, tool files of
94fdf78, `runs/vu-tpi`) reads setup -642.9 ps and TNS -10,390 ps, beyond the
allowance by 210 ps and 3,019 ps, hold -35.3 ps (within) and no routing
violation (within). The current tool (9b3f5f2) has not been
detailed-routed.

## Second freeze

The noise runs of the second freeze (`runs/vu-baseline/refrozen`) were
started from its floorplan at densities 0.79 and 0.80, beside its baseline.
Both stopped in global routing on overflow (4,165 and 1,573 gcells over
capacity), as the baseline did, and were not routed. The runs at 0.785,
0.81 and 0.82 were not started. No allowance has been derived for the
second freeze, so the allowance above, of the first freeze, is the only
one, and no tool result has been judged against a second-freeze baseline.
`flow/noise.py` now also takes the hold TNS and the number of failing hold
endpoints (specification, Margins, Noise allowance), which the first
freeze's rows do not have.
