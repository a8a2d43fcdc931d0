# Core clock period of the vector unit

The core clock was set by running the stock flow at several periods and
stopping each run once its repair figures showed whether it could close. The
full figures are in `periods.tsv`, from the repair tables of the floorplan,
placement and clock-tree logs.

The first runs, at 500 and 700 ps, were far off. The floorplan repair, which
times the netlist without wires, still had 700 and 496 ps to recover. The
critical paths are 32-bit ripple-carry chains of MAJx2 cells (the `retired`
counter and the lane adders) and the reduction into `out_data`, about 1,240 ps
long after synthesis. With `ADDER_MAP_FILE` empty, Yosys maps every adder as a
ripple chain, and ABC does not restructure it. Synthesis settings were kept as
the block was sized, so the period had to follow the logic.

At 1000 ps the floorplan repair ended at -195 ps with 463 failing endpoints.
At 1250 ps it reached +0.8 ps, but placement wires cost 170 ps (-173 ps after
detailed placement) and the repair after the clock tree stood at -220 ps with
1,690 failing endpoints when the run was stopped.

1400 ps was run twice to the repair after the tree. With `scan_en` free in the
flow, that repair ended its setup part at -11.8 ps after 2,400 moves, and its
hold part then met 5,581 failing SI endpoints and stopped at the buffer limit
(RSZ-0060) after 2 h 43 min. With the flow timing functional mode only, the
repair started at -141 ps with 292 failing endpoints and still had all 292
at -44 ps after 770 moves in about 80 minutes. 1400 ps does not close after
the tree, so the core period moved to 1500 ps. There the repair after the
tree started with 37 failing endpoints and cleared its setup part in minutes
(in a run whose SDC still timed SI in functional mode, since stopped).
Whether 1500 ps closes after routing is recorded with the baseline
(runs/vu-baseline). No period between 1400 and 1500 ps was tried.

| period (ps) | floorplan WNS (ps) | placement WNS (ps) | after the tree (ps) | outcome |
|---|---|---|---|---|
| 500 | -700 | | | stopped |
| 700 | -496 | | | stopped |
| 1000 | -195 | | | stopped |
| 1250 | +0.8 | -173 | -220 | stopped |
| 1400, `scan_en` free | +1.4 | -54 | -11.8 | hold repair stopped at the buffer limit |
| 1400, functional | +1.4 | -48 | -44 | stopped, 292 failing endpoints |
| 1500 | see runs/vu-baseline | | | baseline |

The runs up to the first at 1400 ps left `scan_en` free in the flow, so their
WNS includes paths from `scan_en` to SE pins and clock-gate enables, which
signoff does not time. The runs at 500, 700 and 1000 ps used an earlier bank
placement with all banks in one row; the floorplan repair runs before the
banks are placed, so their figures are unaffected.

ABC mapped the netlist with no delay target in the runs up to the first at
1400 ps, because ORFS reads the period for ABC from the SDC text and the SDCs
compute it. `ABC_CLOCK_PERIOD_IN_PS` now gives it the core period; at 1400 ps
the synthesised netlist came out bit-identical, so the target did not bind.

Not run: any period between 1400 and 1500 ps, and other synthesis settings
(`SYNTH_ARGS=-noabc`, `ABC_AREA=1`, an adder map).
