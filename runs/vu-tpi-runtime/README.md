# Run time of insert on the full vector unit

`insert` ran on the frozen placed start of the full vector unit
(`vu_3_place_486c723a.odb`, the settings of `tests/cases/tpi/vu.settings`)
with `threads` set to 3, that is the tool's own process and three rescoring
processes. Every run shared the machine (15 cores) with other flow runs, so
the load average stayed between 8 and 34 throughout and the figures compare
runs under similar, not equal, load. The profile wrapped the
tool's procedures with `clock microseconds` counters in a script outside the
project. Wall and CPU seconds of each phase come from the report's runtime
section, and for 2756591, whose report has no CPU column, from the same
counters read by the profiling script. CPU seconds include the rescoring
processes.

## Where the time went

The tool files of 2756591 took 3,725 s, of which selection took 3,100 s
(5,223 CPU seconds). Peak memory was 3.2 GB.

| part of selection | seconds |
|---|---|
| model | 4 |
| initial solution, 20 rounds | 1,217 |
| exchange, 4 rounds | 392 |
| ordering | 73 |
| sharing | 2 |
| refill, 61 rounds | 1,407 |
| final model and untestable classes | 5 |

    1151.9 s     12396 calls  ::tpi::timing::site_refusal
    1102.1 s      4053 calls  ::tpi::workers::trials
     651.4 s      4160 calls  ::tpi::timing::path_slack
     547.7 s     12396 calls  ::tpi::timing::driver_slack
     305.6 s      1828 calls  ::tpi::insert::point_fails
     288.6 s        93 calls  ::tpi::cop::sweep
     193.8 s        85 calls  ::tpi::cop::gradients
     164.1 s      2962 calls  ::tpi::select::apply_point

The slack checks of candidates took 1,152 s in the tool's own process, and
the rescoring processes waited for it. They ran at about 23% of a core each,
while the tool's process waited 1,102 s for their trials in turn. A candidate
was checked again in every round that reached it (12,396 checks of far
fewer candidates). Reading the driver pin's slack took 44 ms a call, because
each read followed the path search of another candidate. A probe on the
reduced block read it in 1.6 ms alone and in 22 ms after a path search, which
took 23 ms.

Refill rounds took few points each (302 in 61 rounds), because most of a
round's pool fitted no TP-FF. Each of them was still rescored and checked for
slack before its BUDGET refusal.

## Changes

The slack check of the candidates most likely to come next (the pool in its
order, then the stale part of the order) now runs while the rescoring
processes work, and stops as soon as they have answered. Each candidate's
refusal, and each net's driver pin slack, is kept for the whole selection,
since selection never edits the design. A setup check that passes on the
driver pin's worst slack over every scene skips its slow-corner path search.
Driver pin slacks of a batch are read together before its path searches.
None of these changes a choice. On the full block the database's netlist,
SCANDEF, change list and report (apart from its run times) are identical to
those of 2756591, and selection rescored and reused exactly as many trials
(33,230 and 21,905). The reduced block's outputs, database included, are
byte-identical as well.

A refill that refused candidates fitting no TP-FF when they were pooled
(ee53e1e) took 251 s instead of 1,407 s, and chose better on the reduced
block (8,213 estimated undetected faults against 8,253). On the full block
it chose worse (46,431 against 46,384), so it was reverted.

## Before and after

| phase | 2756591, s | CPU s | 3d51cf4, s | CPU s |
|---|---|---|---|---|
| load | 51 | 56 | 45 | 59 |
| timing | 38 | 51 | 25 | 55 |
| select | 3,100 | 5,223 | 1,987 | 4,632 |
| of which initial | 1,217 | | 558 | 1,329 |
| of which exchange | 392 | | 384 | 651 |
| of which ordering | 73 | | 83 | 170 |
| of which refill | 1,407 | | 951 | 2,463 |
| anchors | 30 | 30 | 37 | 37 |
| insert | 446 | 1,026 | 440 | 1,212 |
| stitch | 33 | 33 | 36 | 36 |
| timing after | 25 | | 17 | 50 |
| total | 3,725 | 6,466 | 2,587 | 6,082 |

Both runs used 3 threads. The load average was 12 to 30 during the first
and 8 to 34 during the second, so the parts that the tool's changes do not
touch (exchange, ordering, insertion) moved by up to 20% between them. The
run of ee53e1e (2,098 s in all, selection 1,417 s) holds every change but
the batched driver reads, with the reverted refill.

## Open

`insert` misses its share of 15 minutes and alone takes most of the 30. The
rescoring trials now bound the initial solution and the exchange, and the
refill's 61 rounds each pay for a gradient, a ranking and a sweep of the
whole model (about 7 s together) for a few points. In the insertion phase,
`point_fails` reads each driver pin's slack right after another point's
path searches (2,659 reads, 378 s in the run of ee53e1e), which the same
batching would shorten.

`reorder -stage cts` and `reorder -stage route` were not timed, because no
full-size database after the clock tree exists for the current start and a
stock flow run of the full block was not made for this record.
