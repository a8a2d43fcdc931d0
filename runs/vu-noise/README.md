# Placement noise of the vector unit

The noise runs repeat the baseline from its own floorplan (synthesis, bank
placement, taps and grid copied) with only the placement density changed.
`make vu-noise` runs the five densities 0.79, 0.80, 0.81, 0.82 and 0.83, and
`make signoff-vu-noise` judges each one.

The first attempt at 0.66 had no effect. The global placer raises a density
below the uniform density of the cells over the free core area to that value,
and on this block that is 0.78 in the first global placement and 0.75 in the
second, so the baseline itself ran at those values although it asked for 0.68.
The steps were moved above 0.78.

Only the run at 0.80 was started, and it was stopped during the repair after
the clock tree to leave the machine to the baseline. After about 1,010 repair
moves it stood at -80 ps and -7.2 ns (flow timing, `scan_en` free), against -35
ps and -3.6 ns for the baseline after the same number of moves, so the density
alone moves setup by tens of picoseconds at this stage.

| figure, after the tree and 1,010 moves | baseline | 0.80 | standard deviation |
|---|---|---|---|
| setup WNS, flow (ps) | -35 | -80 | not computed |
| setup TNS, flow (ns) | -3.6 | -7.2 | not computed |

Not done: the other four runs, the routing and signoff of the run at 0.80, and
therefore the standard deviations of setup WNS, TNS, hold WNS and area and the
2.33-sigma allowance of the specification's Margins section. The allowance is
still open and must be measured before the first tool run is judged.
