# Start and baseline after the second freeze

The stock flow was corrected and frozen again at commit ad459bb: the capture
SDC follows the capture protocol, `scan_en` and `test_mode` are built into
trees by the resize step's own repair (`flow/resize_pre.tcl`), the scan ports
are left out of functional and capture timing, and the detailed router keeps
its own end iteration (flow/README.md). The start and the baseline were
rebuilt from those files as run `1911b4cb26baffbb` (`make -C flow
vu-baseline`, 8 threads, beside two noise runs on 3 threads each). The
previous start's figures stay in the record above this folder.

## Start

`3_place.odb` has the SHA-256 checksum `486c723a73b2739b...35315847`. The
block has 44,368 standard cells (6,287.1 um2) against 44,144 (6,231.7 um2)
on the previous start. Of the 224 more, 116 are the test-control buffers:
`scan_en` reaches its 6,306 SE pins through 115 buffers, with at most 70
loads on one net, and `test_mode` passes its port buffer to the one inverter
that it drives. The 32 chains have the same lengths as before
(`chains.tsv`).

| figure, placement parasitics | previous start | this start |
|---|---|---|
| functional setup, slow corner | -15.7 ps, TNS -149 ps, 23 endpoints | -12.9 ps, TNS -231 ps, 26 endpoints |
| functional hold, fast corner | +29.8 ps | +29.9 ps |
| shift hold, fast corner | +17.2 ps | +17.2 ps |
| capture hold, fast corner | +29.8 ps | +29.9 ps |

`place.png` shows the start (flops red, other cells blue, banks grey).
The previous start's capture figure came from the in-phase capture SDC, this
one's from the protocol's; with ideal clocks both are set by the same
same-clock paths. Signoff's early run on the start passed its sdc,
constrained and exceptions checks in all three modes (`signoff_early.txt`),
where the previous start's SDCs failed the constrained check on the 32
`scan_in` ports.

## Detailed-route run time

The logs of the three noise runs of the first freeze that routed beside each
other (5 threads each, runs `c0b96d5dc28a9bed`, `d4228c649cf25566`,
`c30f79461d3becec`) were read before any setting was changed. Each route
took 10.5 to 12 hours of CPU in 2 h 49 min to 3 h 09 min, at 3.8 to 3.9 of
its 5 threads, so the wall time is its CPU time over the threads it is
given. Pin access took 23 minutes of CPU, and the first three iterations
7.2 to 7.6 hours (about 70%), since they route the whole block with 30,000
to 34,000, then 7,000 to 9,000 violations. The guides-tiles iterations run
on about one thread (8 minutes of CPU in 7.7 minutes), but they are short.
Peak memory was 16.2 to 16.7 GB in two runs. In the third (0.785) it rose
to 26.9 GB in its stubborn-tiles iteration, whose 22 minutes alone took
more memory than the rest of the route.

The baseline of the first freeze was routed twice, on 6 threads and then on
5 beside two other routes, and signoff read the same figures to the
picosecond, so the thread count leaves the router's result unchanged here.
The thread count is the only setting that was changed for run time: the
release run routes with every core of the machine and no other run beside
it. The global-route layer adjustments that shorten detailed routing on
other kits change the stock result, and were not tried.

## Clock tree and global routing

The repair after the tree found 2,765 failing hold endpoints and inserted
8,659 hold buffers, against 2,631 and 7,402 on the previous start, and its
legalisation moved cells by 106,000 um in all (41,700 um before), leaving
453,800 um of half-perimeter wire against 367,100 um. The first global
route then could not remove its overflow in 30 extra iterations (1,350
gcells over capacity, 776,600 um of wire against 552,200 um, M3 the fullest
at 72%), and the flow's incremental route after power recovery, which is
called without `-allow_congestion`, stopped the stage with GRT-0116. The two
noise runs started beside it (0.79 and 0.80) stopped the same way, with
4,165 and 1,573 gcells over capacity.

Four runs of the same flow to global routing separated the changes:

| run | flow files | CTS hold buffers | HPWL after the tree (um) | first global route |
|---|---|---|---|---|
| `0308413109a3435d` | first freeze (d6977ff) | 7,402 | 367,100 | no overflow, 552,225 um |
| `b7012388920f63f9` | second freeze without the resize hook | 8,622 | 423,100 | 282 gcells over, 683,254 um |
| `852d951a6b218615` | second freeze with the first freeze's functional SDC | 9,140 | 441,700 | overflow left |
| `1911b4cb26baffbb` | second freeze | 8,659 | 453,800 | 1,350 gcells over, 776,623 um |

The first repeats the previous baseline exactly (the same 7,402 hold
buffers and the same wire to the micron), so the tools and the machine give
what they gave. Synthesis and the floorplan are identical in all four, and
the placements part at the timing-driven global placement. Each of the two
changes alone, the test-control trees and the scan-port exceptions of the
functional SDC, gave a placement that needs 15 to 20% more wire after the
tree and a congested first route, and both together the most. The trees are
built from 62 BUFx16f and 62 BUFx24 cells, which the stock repair chose for
nets of about 55 SE pins; whether smaller tree buffers route, and why the
SDC's exceptions on 64 ports change the timing-driven placement this much,
was not found. The noise runs of the first freeze, at other densities,
needed 382,300 to 402,100 um after the tree and routed, so this flow sits
near the edge of routability at its utilisation, and one run of each kind
does not separate a cause from placement noise.

With the repair after global routing skipped and no power recovery, the
flow's only incremental route encloses no change. Given `-allow_congestion`
it passed, but the parasitic estimate after it stopped with EST-0005, and
with the empty route left out (`flow/grt_pre.tcl`) the same estimate still
stopped, after the antenna repair, on the baseline (run `937e587f5727d822`)
and both noise runs. The stock global-routing stage does not finish on a
route with overflow, so the second freeze has no routed baseline and no
noise runs yet, and the allowance of the first freeze has not been
replaced.
