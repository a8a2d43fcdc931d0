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

The previous start's capture figure came from the in-phase capture SDC, this
one's from the protocol's; with ideal clocks both are set by the same
same-clock paths. Signoff's early run on the start passed its sdc,
constrained and exceptions checks in all three modes (`signoff_early.txt`),
where the previous start's SDCs failed the constrained check on the 32
`scan_in` ports.
