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
