# Start and baseline of the vector unit

The start is `3_place.odb` of the stock flow at the 1500 ps core period, made
by `make -C flow vu-baseline`. Its synthesis, floorplan and placement ran
with the flow files of commit d1f1bd3 and gave the same database, byte for
byte, as a run with those of commit 64e210a. The later changes of the SDCs
and hooks act only from the clock tree on (the SI exception needs scan flops,
which appear after the SDC is first read), and the placement was not rerun
at a later commit. The clock
tree and the repair after it come from the flow files of commit 785c9d4, and
the routing stage from those of commit 02c8868, each run from the previous
stage's database with `orfs.sh --from ... --cts`. The RTL, configuration,
SDCs and the scan, bank, clock-tree and routing hooks are frozen in
`flow/vu.frozen.sha256`.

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

## Routing

Global routing found no overflow (552 mm of wire on 53,042 nets, M3 the
fullest at 60%). The repair after it fixed 16 slew violations, brought 46
failing setup endpoints to +0.25 ps, and inserted 209 more hold buffers for
290 endpoints. In an earlier attempt the legalisation after this repair had
failed (DPL-0036); with the wider bounds it passed, moving the half-perimeter
wire length by 5%. The incremental re-route that follows it was still running
after more than half an hour when this record was written, so detailed
routing, the final stage, the routed area, the shift-hold count of the stock
chains after routing and signoff of the baseline are not recorded.
