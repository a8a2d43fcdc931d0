# Start and baseline of the vector unit

The start is `3_place.odb` of the stock flow at the 1400 ps core period, in
`build/flow/vu-baseline`. It was made by
`./orfs.sh vu.mk vu-period-1400 VU_CORE_PERIOD_PS=1400` from the flow files of
commit 8da717f. Later edits changed only the SDCs' default period, their
comments and the shift and capture modes, which the flow does not read, but
they change the run key, so `make vu-baseline` now builds an equivalent run in
a new folder. The RTL, configuration, SDCs and scan, bank and clock-tree
scripts are frozen in `flow/vu.frozen.sha256`.

## Start

The block has 45,345 standard cells (6,336 um2) beside 4,452 tap cells and the
twelve banks (4,213 um2) in a core of 15,312 um2, 70% used. Scan replacement
turned all 6,295 flops into SDFH and SDFL, and the stock stitching cut them
into 32 chains of 12 to 218 flops (`chains.tsv`). The chains keep clocks and
edges apart, so the small domains give short chains: 32 flops for the falling
edge of `cfg_clk` and 12 for the falling edge of `core_clk`, against 217 and
218 for the rising edge of `core_clk`. No chain has a lockup latch.

Slack at placement (`place.tsv`) comes from the committed SDCs with placement
parasitics, one corner a session and ideal clocks.

| figure | value |
|---|---|
| functional setup, slow corner | WNS -53.7 ps, TNS -1,286 ps, 35 endpoints |
| functional hold, fast corner | +17.2 ps |
| shift hold, fast corner | +17.2 ps |
| capture hold, fast corner | +17.2 ps |

The clocks are ideal before the tree, so the hold figures show no shift-hold
violation yet; those of the stock chains appear once the tree skews the
clocks. The early signoff of the start (`signoff run signoff/vu.toml --early`)
passed its sdc, constrained, exceptions and tap checks in all three modes at
both corners:

    PASS  exceptions   3 of 3 items passed, 355 s
    PASS  constrained  26 of 26 items passed, 355 s
    PASS  sdc          34 of 34 items passed, 357 s
    SIGNOFF PARTIAL vu (not signed off): 4 passed; not applicable: lock

`stages.tsv` has the wall time and peak memory of each step, `place.png` the
placement (flops red, other cells blue, banks grey).

## Baseline

After the clock tree the flow's repair stood at WNS -35 ps and TNS -3.0 ns
(flow timing, with `scan_en` free) after 1,260 moves, and was still running
when this record was written. Routing, the final report and signoff of the
baseline had not run, so these figures are open: functional setup WNS and TNS
at the slow corner and hold at the fast corner after routing, shift setup and
hold with the count of shift-hold violations of the stock chains, capture
hold, DRC and router violations, the routed standard-cell area, and the
placement-to-route margins of the specification's Margins section
(`flow/record.sh` computes them from the routed run).

| figure | start (placement) | baseline (routed) |
|---|---|---|
| functional setup WNS, slow (ps) | -53.7 | open |
| functional setup TNS, slow (ps) | -1,286 | open |
| functional hold, fast (ps) | +17.2 | open |
| shift hold, fast (ps) | +17.2 | open |
| capture hold, fast (ps) | +17.2 | open |
| standard-cell area (um2) | 6,336 | open |
| longest and shortest chain | 218, 12 | the same |
