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
1,690 failing endpoints when the run was stopped. At 1400 ps placement ended at
-54 ps, and the repair after the tree stood at -35 ps and -3.0 ns after 1,260
moves and was still running when this record was written. This run is the
baseline (runs/vu-baseline). Whether it closes after routing is not yet known,
so 1400 ps is the shortest period tried that may close, not one shown to close.

| period (ps) | floorplan WNS (ps) | placement WNS (ps) | after the tree (ps) | outcome |
|---|---|---|---|---|
| 500 | -700 | | | stopped |
| 700 | -496 | | | stopped |
| 1000 | -195 | | | stopped |
| 1250 | +0.8 | -173 | -220 | stopped |
| 1400 | +1.4 | -54 | -35 | baseline, not yet routed |

The flow's own WNS includes paths from `scan_en` to the SE pins and clock-gate
enables, because the flow leaves `scan_en` free. Signoff holds it by case
analysis in every mode, so these paths count in the flow and not at signoff.
The runs at 500, 700 and 1000 ps used an earlier bank placement with all banks
in one row; the floorplan repair runs before the banks are placed, so their
figures are unaffected.

ABC mapped the netlist with no delay target in every run. ORFS reads the
period for ABC from the SDC text (`-period` followed by a number), and the SDCs
compute it, so `clock_period.txt` was empty and `abc` got no `-D`. The synthesised
netlist (`1_2_yosys.v`) of every run has the same checksum, whatever the
period. Setting
`ABC_CLOCK_PERIOD_IN_PS` would give ABC its target and may shorten the period;
it would also change the frozen netlist.

Not run: any period between 1250 and 1400 ps, `ABC_CLOCK_PERIOD_IN_PS`, and any
other synthesis setting (`SYNTH_ARGS=-noabc`, `ABC_AREA=1`, an adder map).
