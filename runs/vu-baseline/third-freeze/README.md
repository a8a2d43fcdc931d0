# Start and baseline after the third freeze

The vector unit was frozen a third time with the mended configuration
handshake: the core's synchroniser and acknowledge no longer have
`rst_core` (commit 78aa8c9). The flow files are those of the second freeze.
The capture SDC changed afterwards (commit bd9e697, the BIST controller's
gap of 4,000 ps), but the layout flow does not read it, so the run's key
covers the same inputs. The start and the baseline were built from those
files as run `b9c57801c20869dd` (`flow/orfs.sh vu.mk vu-baseline`, 5
threads to global routing and 13 for detailed routing, with the smaller
runs of the test suite beside it).

## Start

`3_place.odb` has the SHA-256 checksum `2f9d63cc5d5fee02...4ab06a855e`. The
block has 44,093 standard cells (6,262.4 um2) against 44,368 (6,287.1 um2)
on the second freeze's start. The handshake change touched three flops, and
synthesis then gave 275 cells fewer, so every step after it is a different
placement. The 6,295 scan flops and the 32 chains are the same as before
(`chains.tsv`).

| figure, placement parasitics | second freeze | this start |
|---|---|---|
| functional setup, slow corner | -12.9 ps, TNS -231 ps, 26 endpoints | -0.5 ps, TNS -0.5 ps, 1 endpoint |
| functional hold, fast corner | +29.9 ps | +30.0 ps |
| shift hold, fast corner | +17.2 ps | +17.2 ps |
| capture hold, fast corner | +29.9 ps | +30.0 ps |

`place.png` shows the start (flops red, other cells blue, banks grey).
Signoff's early run on it passed its sdc, constrained and exceptions checks
in all three modes (`signoff_early.txt`).

## Clock tree and global routing

| step | first freeze | second freeze | this freeze |
|---|---|---|---|
| failing hold endpoints after the tree | 2,631 | 2,765 | 2,662 |
| hold buffers | 7,402 | 8,659 | 6,821 |
| legalisation after the repair, total displacement | 41,700 um | 106,000 um | 31,667 um |
| half-perimeter wire after the tree | 367,100 um | 453,800 um | 353,290 um |
| first global route | no overflow, 552,225 um | 1,350 gcells over, 776,623 um | no overflow, 524,425 um |

The repair after the tree closed setup (final WNS +1.3 ps) and hold (+20.0
ps against its 20 ps margin). The first global route needed no extra
iteration beyond the fourth and left M3 the fullest at 58%. The global
routing stage finished in 378 s, with the empty incremental route of
`flow/grt_pre.tcl` skipped as before.

The second freeze's congestion therefore came with that netlist's
placement, and is not a property of its flow files alone. Which of its
changes, if either, made it worse was not settled by the single runs of
each, and this freeze does not settle it either.

`stages.tsv` gives each step's wall time and peak memory.

## Baseline

The detailed router finished clean after eight iterations (26,319, then
6,430, 5,671, 438, 43 and 18 violations, then none) in 59 minutes on 13
threads with a peak of 21.2 GB, leaving 429,532 um of wire. Signoff ran on
the finished database in 10 min 21 s (`signoff_route.txt`):

| figure | first freeze (`0308413109a3435d`) | this freeze |
|---|---|---|
| functional setup, slow | -114.6 ps, 55 endpoints | -95.2 ps, 47 endpoints |
| functional hold, fast | -21.6 ps, 15 endpoints | -8.3 ps, 25 endpoints |
| shift hold, fast | -76.0 ps at 955 of 8,643 SI pins | -58.1 ps at 1,016 of 8,640 |
| capture hold, fast | -117.0 ps, 431 endpoints (in-phase SDC) | -8.3 ps, 15 endpoints (protocol) |
| standard-cell area | 7,085.9 um2 | 7,077.3 um2 |

Capture hold now fails only on the same-clock paths that also fail
functional hold. Capture setup fails on the 32 `scan_in` paths against their
bound of one core period (-3.22 ns) and on one output, `mp_ready` from the
`core_clk` register `u_core.bank_req` (-544 ps at the slow corner): the
port's output delay of 35% of the 12 ns capture period, 4,200 ps, is more
than the gap of 4,000 ps between `core_clk` and `mem_clk`. The clock check
fails on 8 flop clock pins over 60 ps of slew at the typical corner (69.8
ps), and the electrical check on 34 pins over 320 ps at the slow corner.
The grid check fails on the 20 supply pins of the ten kept cells (the
revision tie cells and the two crossing buffers), which are on no net,
because `global_connect` skips instances marked dont_touch (ODB-0383); the
ir check cannot count their current and stops. The layout connects them by
abutment to the rails (signoff's LVS traced the GDS and passed). Design,
bench, coverage, mutants, gatesim, equiv, structure, crossings, lvs, drc,
routing, placement, power, sdc, constrained and exceptions pass.

## Scan-enable settling

`flow/settle_timing.sh` timed `scan_en` to all 6,306 SE pins (6,295 scan
flops, 11 clock gates) with signoff's parasitics (`settle.txt`). Hold is met
at both corners (1,962 ps at the fast corner against a controller cycle of
2,000 ps), and setup at the fast corner (+434.9 ps), but setup at the slow
corner misses by 281.9 ps at `u_mem.bank_rdata[329]$_DFF_P_/SE`. The stock
repair built `scan_en` as a chain: 19 buffers in series (BUFx16f and BUFx24,
each driving 47 to 69 loads and the next buffer) take 2,042 ps from the
port to that pin.
