# Placement noise of the vector unit

The noise runs repeat the baseline from its own floorplan (synthesis, bank
placement, taps and grid copied) with only the placement density changed.
`make vu-noise` runs the five densities 0.79, 0.80, 0.81, 0.82 and 0.83, and
`flow/noise.py` takes their final metrics and the baseline's into a table of
each compared figure with its standard deviation and 2.33-sigma allowance.

The global placer raises a density below the uniform density of the cells over
the free core area to that value, and on this block that is 0.78 in the first
global placement and 0.75 in the second, so the baseline itself runs at those
values although it asks for 0.68. The steps start above 0.78.

The runs were started three times at 1500 ps, each time from the baseline's
floorplan as it then stood, and stopped when the flow files changed under
them (the SI exception, then the legalisation bounds). The last set started
from the floorplan of the 1500 ps baseline with the flow files of commit
acbd421, so their clock-tree stage removes both checks at SI in functional
mode, where the baseline's removes hold alone; no SI setup path is near
critical, so the figures compared are not expected to differ by it. Each is
restarted from its own clock tree with the routing bounds of commit 02c8868.
None had finished its routing when this record was written, so the standard
deviations and the allowance are not measured, and the first tool result has
no allowance to be judged against yet.

An earlier run at 0.80 and 1400 ps, stopped during the repair after the
tree, stood at -80 ps against -35 ps for the baseline after the same number
of moves, so the density alone moves setup by tens of picoseconds there.
