# First insert on the full vector unit, 1400 ps start

`insert` ran once on the full block's start at the 1400 ps core period (flow
files of commit 976c708, tool files of commit f95249e), through
`flow/vu_tpi.sh`, the first form of `flow/tpi_flow.sh`, with 8 threads. The
flow after it was stopped during the repair after the clock tree, when the
core period moved to 1500 ps (`runs/vu-period`), so this run has no routed
result. Its figures decided the speed-ups of selection and insertion that
followed.

## Run time

| step | seconds |
|---|---|
| load | 109 |
| timing | 65 |
| select | 2,898 |
| anchors | 19 |
| insert | 585 |
| stitch | 22 |
| timing after | 21 |
| write | 1 |
| total | 3,720 |

Selection spent 2,030 s checking site slack, almost all of it in the seven
path searches that each site refused for setup received, and 548 s
rescoring in six processes. The insert step spent most of its time in seven
path searches per point before and after the edit. Both now search only where
the driver pin's bound fails (commits d8a4331 and 64e210a); the new times
have not been measured at full size.

## Result

    functional_flops  6295    tpff_budget  62    tpff_used  58
    control0_points   17      control1_points  31    observe_points  186

The 32 chains hold 198 or 199 elements each, with 21 lockup latches. Of the
refused candidates, 587 were refused for slack, 37 as scan paths and 2 as
test controls. Slack from the tool's own timing, placement parasitics, ideal
clocks (ps):

| mode | corner | check | before | after |
|---|---|---|---|---|
| functional | slow | setup | -48.4 | -45.5 |
| functional | slow | hold | 45.8 | 22.4 |
| functional | fast | hold | 17.2 | 5.3 |
| shift | fast | hold | 17.2 | 14.4 |
| capture | fast | hold | 17.2 | 14.4 |

## Coverage

The fault simulator ran on every collapsed fault of the start's netlist and
of the inserted netlist (`vu.v` written by the tool, with its SCANDEF), 32,768
patterns, 5 threads (`coverage_start_summary.txt`, `coverage_summary.txt`).

| class | stock start | inserted |
|---|---|---|
| resistant | 46,114 | 30,604 |
| clock | 12,640 | 12,798 |
| blocked | 6,144 | 1,537 |
| held | 3,904 | 1,177 |
| scan | 1,141 | 89 |
| unobserved | 979 | 982 |
| macro_input | 928 | 920 |
| macro | 769 | 769 |
| tied | 40 | 40 |
| all undetected | 72,659 of 231,634 | 48,916 of 233,854 |

The undetected count fell to 0.673 of the stock block's, against the bar of
0.5. The tool's estimate was 76,514 before and 50,370 after. Clock faults,
which no point can reach, are 12,798 of what is left; without them the ratio
would be 0.60. The rest is mostly random-pattern resistant logic that the 234
points did not reach.

Not run on this result: the clock tree, routing, signoff, the chain bench and
the structural check.
