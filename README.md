# hahndorf-tpi

hahndorf-tpi is a Tcl tool, run inside OpenROAD, that inserts logic-BIST
control and observation points off the critical paths of a placed ASAP7
block and restitches every scan flop into a fixed number of balanced scan
chains with lockup latches. It writes the edited database and netlist, a
SCANDEF that it reads back to reorder the chains after the clock tree and
after routing, a change list and a report.

    bin/hahndorf-tpi insert -settings FILE
    bin/hahndorf-tpi reorder -stage cts -settings FILE
    bin/hahndorf-tpi reorder -stage route -settings FILE

Its results are judged by programs of the project that never read the tool's
estimates: a stuck-at fault simulator that models the block's logic BIST
(`fsim/`), a chain bench and a structural check on the final netlist
(`tests/bench/`), and signoff. The specification is `doc/spec.rst`, and the
design review table is `doc/design_review.rst`.
The user guide, `doc/user_guide.rst`, tells how to run the tool in a flow.

## Layout

| folder | content |
|---|---|
| `bin/`, `tpi/` | the tool: command line and Tcl package |
| `fsim/` | the fault simulator (C++17, CMake) |
| `flow/` | the stock flow (OpenROAD-flow-scripts, asap7) for the vector unit |
| `signoff/` | signoff configurations, limits and open items |
| `tests/cases/vu/` | the vector unit test block, its SRAM model and smoke bench |
| `tests/cases/lbist/` | RTL of the logic-BIST pattern generator, compactor and controller |
| `tests/bench/` | chain bench and structural check |
| `tests/tpi/`, `tests/fsim/`, `tests/review/` | unit tests of the tool and of the fault simulator, directed review cases |
| `tests/e2e/` | the reduced vector unit end to end |
| `tests/mutants/` | faults planted in copies of the tool, checks and constraints |
| `doc/` | specification and design review |
| `runs/` | records and figures of the runs that decided something |

## Testing

The test command is `make test`. `.ci/run` installs the Debian packages it
needs and calls it. Every area's script prints `PASS name` or `FAIL name:
reason` lines, and `tests/run_all.sh` counts them into a last line
`N passed, N failed`. A failing test that is a known issue is listed in
`tests/known_misses.tsv` with its reason; it still runs and is printed as
`MISS`, and is not counted as passed.

| area | script | what runs |
|---|---|---|
| fault simulator | `tests/fsim/run.sh` | hand-made cases against an independent model and an Icarus bench |
| chain bench | `tests/bench/run.sh` | structural check and flush on good and faulty chains, edge pairs across two clocks |
| tool | `tests/tpi/run.sh` | insert on placed fixtures: equivalence, control, chains, scan-out buffers, SCANDEF, report, change list, bad inputs, synchroniser stages and their fan-in left alone, the route stage's ECO route and its retry on DRT-1231 with the router replaced, and the port and load rules of insert and reorder, with lockup latches and TP-FFs over their first drive (`tests/cases/tpi/dev-load`) |
| review cases | `tests/review/run.sh` | directed cases of the design review |
| tool self-tests | `tests/cases/tpi/dev/run.sh` | input checks on good and bad inputs, COP against truth tables and finite differences, the crossing pass |
| tool editing | `tests/cases/tpi/dev-edit/run.sh` | insert and `reorder -stage cts` on a generated block, SCANDEF reader on bad files, dont_touch check, the setup guard of reorder's delay cells |
| chain order | `tests/cases/tpi/dev-order/run.sh` | `reorder -stage cts` after a clock tree on a generated block: runs in falling clock arrival with leaves kept together, and the shift-hold margin of links within one clock net (`hold_margin_leaf_ps`) applied by link, and delay cells placed at the other end of a link whose preferred end is blocked, and every tail flop's scan-out buffer kept after the reorder, each checked from a separate timer session and on altered inputs |
| refill after sharing | `tests/cases/tpi/dev-refill/run.sh` | insert with one point a TP-FF on budgets of one and two: points traced from the netlists against the sharing rules, BUDGET refusals against the points, bad `points_per_tpff` values |
| own-path hold | `tests/cases/tpi/dev-capture/run.sh` | a 1-control whose TP-FF path ends at a clock-gate enable on a late clock branch: insert with propagated clocks and `reorder -stage cts` after an ideal-clock insert, each timed from a separate session at both corners with the delay cells and without them, and the check on a result with its cells taken out |
| test-control trees | `tests/cases/tpi/dev-trees/run.sh` | insert on two generated blocks whose `scan_en` and `test_mode` are buffered into trees, one with drivers that have room and one with none, and single loads at fixed spots: every new load on a branch of the port's own polarity, off the port net, within `load_ratio` and on the nearest driver with room or a buffer of the tool's own; the change list's `ports`, `link` and `sinks` against the result; each check seen to fail on an altered result or change list |
| own-path hold, judged apart | `tests/cases/tpi/capture-hold/run.sh` | a two-clock block whose capture SDC follows the protocol: `insert` with propagated clocks, and `reorder -stage cts` after its observing TP-FF is moved onto a late clock branch, must mend the paths of 1-control points into a clock-gate enable and an observation tap into a TP-FF's D pin; a separate timing session judges capture and shift hold at both corners with the delay cells and without them, the `capture_delay` rows and the setup of their pins, and the `unmended` and `own_hold` refusals of a reorder with no setup room and of a tap short by more than the largest delay cell |
| cell sizing | `tests/cases/tpi/sizing/run.sh` | insert and `reorder -stage cts` on two-clock fixtures, each result timed from a separate session: a control gate sized for slew, a TP-FF and a lockup latch over their first drive, faster flavours for slack, a scan-out buffer moved by a tail swap onto a heavier load, functional cells left as they were, and the same checks on altered results |
| tree loads | `tests/cases/tpi/tree-loads/run.sh` | insert on a block whose `scan_en` and `test_mode` trees `repair_design` built, as built, with every driver of a port's value an HB1xp67, and with the complement's inverter also the only INVx2 of the block: new loads off the port net and the complement, within `load_ratio`, on the nearest tree driver with room or on a cell of the tool's own, checked from a fresh session; every change-list line with its keys, and `ports` and `link` against the database; each check seen to fail on a planted fault |
| fault classes | `tests/cases/tpi/classes/run.sh` | a hand-written netlist with faults of every class, each derived from the specification (`expected.tsv`): the simulator's `classes.tsv`, the tool's list of the same netlist and of its inserted netlist, the `check` and `insert` counts, the resistant estimate, and planted faults that every check must report |
| reconvergent taps | `tests/cases/tpi/dev-xortap/run.sh` | insert on two observation sites whose fan-in cones meet: each observed through its own TP-FF, and the fault simulator shows the stem's faults detected there and masked when both taps are joined into one XOR compactor |
| route stage | `tests/cases/tpi/dev-route/run.sh` | a generated block routed as the stock flow routes it, then `reorder -stage route` with a 60 ps hold margin: signoff's routing group on the stock and the edited database, the block's routing layers kept, the router's own count against the stock route's, and a planted open seen |
| vector unit | `tests/cases/vu/run.sh` | lint and the self-checking smoke bench of the reduced block |
| freeze | `flow/test_frozen.sh` | the frozen vector unit against its checksum list |
| flow scripts | `flow/test.sh` | the margin, noise-table and hold-loss scripts on known and bad inputs, noise rows with hold TNS and failing endpoints, and figures files of seven columns and of the first freeze's five; the scan-enable settling check on a small three-clock block with its clock tree, and on a late fall and an early rise of `scan_en`, SE pins cut from it, unread result lines and an unreadable SPEF; the signoff configuration that each full-size run's signoff target reads |
| documents | `tests/doc/run.sh` | the specification and review table build without warnings |
| mutants | `tests/mutants/run.sh` | every planted fault of `tests/mutants/table.tsv` is caught |
| end to end | `tests/e2e/run.sh` | reduced vector unit: stock start and the proof of the shift SDC's D-pin exception on it (with planted faults), its `scan_en` and `test_mode` trees, its capture clocks against the capture protocol and signoff's early checks of the three SDCs (`flow/test_start.sh`, with planted faults), insert, stock clock tree, `reorder -stage cts`, `scan_en` settling at every SE pin of the result at both corners (`flow/settle_timing.sh`), fault simulation of both netlists, the class lists of the tool and the simulator fault for fault on the start and the inserted netlist with the report's untestable counts and resistant estimate, structural check and chain bench of the reordered netlist |

`make test` runs the end-to-end run beside the unit scripts. On this machine
a clean run of `.ci/run` at commit 1a3faea, in a fresh clone with an empty
HOME and no other run beside it, took 29 minutes 36 seconds and ended
`1133 passed, 0 failed` with three listed misses. Later commits change the
README and the specification's text only. The end-to-end run took 689
seconds of it, beside the unit scripts, of which the mutant script took 493
and the routed `dev-route` case 255.

Full-size runs are make targets in `flow/`, run outside CI: `vu-baseline`
(the start and the stock baseline), `vu-noise` (five placement-perturbed
reruns), `vu-tpi` (the tool on the start and the stock flow on its result,
with `reorder` after the tree and after routing) and `signoff-NAME`.
`flow/measure.sh` runs the fault simulator on every collapsed fault, the
structural check and the chain bench of a full-size netlist. `make full` runs
them all.

## Status

The vector unit and its stock flow were frozen a third time at commit
40af6f0 (`runs/vu-baseline/third-freeze`). The configuration handshake of
the vector unit no longer has the core reset, the `scan_en` tree is built
by placement clusters ahead of the resize step's repair, and the kept
cells' supply pins are connected after the power grid. The second freeze
(commits ad459bb to e522fe8, `runs/vu-baseline/refrozen`) had brought the
capture protocol, the test-control trees, the scan-port exceptions, the
router's own end iteration and the signoff lists. The capture SDC has
timed the BIST controller's spacing, a gap of 4,000 ps in a 12 ns capture
period, since commit bd9e697, and the settling of `scan_en` is timed in a
mode of its own (`flow/settle_timing.sh`). The third freeze's baseline is
routed clean and was run through signoff in all three modes (run
`27334b1dcebe3f3d`, main figures in `runs/signoff.csv`, written by
signoff's `--record`), where slack, clocks and electrical fail (known issues
20, 24 and 35). Its margins and noise allowance have not been derived and
no tool result has run on its start. Every figure of the bars below is therefore
still judged against the first freeze's baseline, and the release run has
not been made. The first freeze's baseline is the stock
flow of `flow/` from its start, with the repair after the clock tree as its
last repair (`runs/vu-baseline`, Baseline). Earlier records routed it with a repair hook after global
routing whose fresh global route left the baseline weaker (-598.9 ps of
setup against -114.6 ps without it) and never converged on a tool result,
so the hook was removed in commit 56b672e and the margins were derived
again. Each change of the flow after the start was frozen followed a
failure of the stock flow itself (`runs/vu-period`, `runs/vu-baseline`). The full-size figures below come from these runs:

| run | content | files |
|---|---|---|
| `6fc6fd74c5e8445b` | the start (`3_place.odb` at 1500 ps) | flow files of d1f1bd3 |
| `fcea83e970fcd2b8`, `0308413109a3435d` | the baseline, routed and signed off, and the same rebuilt from the committed files with the same signoff figures and margins | frozen flow files with the hook emptied and the routing settings of 56b672e on the command line; flow files of 56b672e |
| `a889aac4d13b7a62` | the tool's result routed and signed off | tool files of 94fdf78 with the settings of a259baa (margins 50, 40 and 5 ps), routed as the baseline |
| `cb3b042c38a9d5d8` | the current tool on the start, the stock tree and `reorder -stage cts`, then the first global route | tool files of 9b3f5f2 with the vector unit's settings (margins 105, 35 and 5 ps) |
| `runs/vu-tpi` | earlier inserts and reorders, the 10 ps result routed to the end, the probes | tool files of 7b3841c to deb80e8, named in each section |
| `runs/vu-reduced-e2e` | the reduced block end to end | |
| `1911b4cb26baffbb` | the second freeze's start; its baseline stopped in global routing | flow files of ad459bb |
| `937e587f5727d822`, `37698d535f2aa770`, `8865f68e9067312a` | the second freeze's baseline and the noise runs 0.79 and 0.80, resumed after the tree | flow files of e522fe8 |
| `b9c57801c20869dd` | the mended handshake laid out with the second freeze's flow, routed and signed off | RTL of 78aa8c9, flow files of e522fe8 |
| `27334b1dcebe3f3d` | the third freeze's start and baseline, routed and signed off | frozen files of 40af6f0 |
| `runs/vu-tpi-runtime` | the profile of `insert` on the refrozen start and its run time before and after the changes to selection | tool files of 2756591 and 3d51cf4 |

| item | state |
|---|---|
| specification, review table | written; review rows say which are covered |
| vector unit RTL and smoke bench | 44,373 cells after synthesis, 44,275 standard cells placed (third freeze); the smoke bench cuts commits with `rst_core` and `rst_cfg` and status reads with `rst_core` at every core-cycle offset; signoff's design, bench, coverage, mutants, rtl and gatesim pass on the third freeze's full block (run `27334b1dcebe3f3d`) and on the reduced block of the same RTL (its run `7085730b292b1335`), and its crossings check on both |
| start | frozen in `flow/vu.frozen.sha256`; the first freeze's recorded in `runs/vu-baseline`, the second's in `runs/vu-baseline/refrozen`, the third's (44,275 standard cells, `scan_en` through 293 cluster buffers, early signoff passing sdc, constrained and exceptions) in `runs/vu-baseline/third-freeze` |
| core period | 1500 ps; 1400 ps did not close after the clock tree (`runs/vu-period`) |
| baseline | detailed routing clean after nine iterations; signoff reads functional setup -114.6 ps (55 endpoints) at the slow corner, hold -21.6 ps (15) at the fast, shift hold -76.0 ps at 955 of 8,643 SI pins, capture hold -117.0 ps (431); routing and placement pass; 7,085.9 um2 of standard cells; 60,674 of 233,318 faults undetected on the routed netlist |
| third freeze's baseline | run `27334b1dcebe3f3d`: detailed routing clean after eight iterations; signoff reads functional setup -79.9 ps (47 endpoints) at the slow corner, hold -6.4 ps (3) at the fast, shift hold -46.5 ps at 933 of 8,640 SI pins, capture hold -6.4 ps (3); `scan_en` settles with 1,092.2 ps to spare at the slow corner; 23 checks pass, and slack, clocks and electrical fail (known issues 20, 24 and 35); 7,138.6 um2 of standard cells (`runs/vu-baseline/third-freeze`) |
| noise allowance | for the first freeze only: set from the baseline and five runs perturbed at placement (densities 0.785 to 0.82), all routed clean and signed off: 2.33 sigma is 318 ps of setup WNS, 3,669 ps of setup TNS, 45 ps of hold WNS and zero routing violations (`runs/vu-noise`, runs `c0b96d5dc28a9bed`, `d4228c649cf25566`, `c30f79461d3becec` with the frozen flow files of 56b672e, beside the two earlier routed runs) |
| margins | setup 105 ps, shift hold 35 ps and 5 ps within a clock-tree leaf, from the baseline (specification, Margins) |
| fault simulator | every collapsed fault of the full block in 7 to 15 minutes on 3 to 6 threads |
| chain bench, structural check | pass on the tool's routed full-size netlist; the stock chains fail the structural check (no lockup latches, lengths 12 to 218) |
| tool on the reduced block | in CI: insert, four chains of 398 to 399 with seven lockup latches, `reorder -stage cts`; structural check and chain bench pass (`runs/vu-reduced-e2e`) |
| tool on the full vector unit | routed result `a889aac4d13b7a62` against the baseline in the bars below; the current tool files (9b3f5f2, margins of 105 and 35 ps) through the tree, `reorder -stage cts` and the first global route, not detailed-routed (`runs/vu-tpi`, Scan-out buffers and the narrowed synchroniser rule) |

| bar | state |
|---|---|
| undetected faults at most half of the stock block's | met before routing by the current tool (9b3f5f2): 28,791 of 237,910 after the tree and the reorder, 0.475 of the routed baseline's 60,674 (placed: 0.477 of the start's). Not yet shown on a routed netlist: the routed result of 94fdf78 leaves 0.516 |
| zero shift-hold violations after routing | not met: 8 SI pins short at the fast corner, worst -60.2 ps (the baseline 955 of 8,643); `reorder -stage route`, which is meant to mend them, has not run at full size |
| lockup latch at every clock change and losing edge change, lengths within one | met on the tool's routed netlist |
| every chain shifts and captures in simulation of the routed netlist | met on the tool's routed netlist and, in CI, on the reduced block after the reorder |
| setup, hold and DRC within noise of the baseline | not met: the routed result of 94fdf78 reads functional setup -642.9 ps against -114.6 ps (allowance 318 ps, beyond it by 210 ps) and TNS -10,390 against -3,702 ps (allowance 3,669, beyond by 3,019); hold -35.3 against -21.6 ps (allowance 45 ps) and no routing violation are within it. The current tool has not been detailed-routed; at the first global route it read setup WNS -124.6 ps against -104.1 |
| standard-cell area at most +3% | met: 7,268.0 against 7,085.9 um2 (+2.6%) routed (94fdf78); 7,277.9 (+2.7%) after the reorder with the current tool |
| tool run time under 30 minutes | not met: `insert` takes 43 minutes on the full block with 3 threads beside other flow runs (62 before the slack checks ran beside the rescoring, same selection, `runs/vu-tpi-runtime`), selection 33 of them; `reorder -stage cts` took 7 to 16 minutes at earlier commits and has not been timed on the current start, nor has `reorder -stage route` |

## Known issues

1. The undetected-fault bar is not met after routing. The tool's routed
   netlist leaves 0.516 of the baseline's undetected faults (tool files of
   94fdf78, margins of 50 and 40 ps). The current tool (9b3f5f2) leaves
   0.477 of the start's on the placed netlist with the baseline's own
   margins of 105 and 35 ps, and 0.475 of the routed baseline's after the
   tree and the reorder. It differs from the earlier selection in refusing
   the earlier largest control point, on the reset of a synchroniser; how
   much of the gain comes from that was not isolated. That result has not
   been routed (`runs/vu-tpi`). The tool's estimate of an observation point's
   gain is too high: sixteen taps a TP-FF instead of eight doubled the
   observation points and left more faults undetected (31,487 against
   30,251), and why is not known. Cancellation in the XOR compactors is not
   the cause on the reduced block: taps of one TP-FF have disjoint fan-in
   cones, and a copy of the fault simulator instrumented at the taps (not
   kept in the project) found no fault of the logic reaching two taps of one
   compactor in any pattern, with eight or with sixteen taps a TP-FF. Of
   about 40,000 faults simulated pattern-parallel in each, only 7 and 10
   faults of stuck chain links did, and all were detected. On the full
   block (the rebuilt start, sixteen taps a TP-FF, tool files of d6977ff)
   114 of 212,437 faults simulated pattern-parallel reached two taps of one
   compactor: 110 on chain links, three on one TP-FF's control gate and one
   on a `test_mode` buffer, all detected. That insert left 30,542 of
   237,128 faults undetected. No eight-tap insert was simulated on that
   start. On the reduced block sixteen points a
   TP-FF do worse than six, cause not known.
2. The noise allowance is wide for setup: the five routed stock runs
   perturbed at placement read setup WNS from -105.9 to -439.7 ps against
   the baseline's -114.6 ps (sigma 136 ps), the worst paths of four of
   them starting at `w_lmask` registers, and why those placements lose
   more was not examined. The three rows of the baseline, 0.80 and 0.81 in
   `runs/vu-noise/figures.tsv` come from committed signoff excerpts, since
   their `report.json` was lost with the build folder (`runs/vu-noise`).
3. The tool's routed result loses setup: -642.9 ps against the baseline's
   -114.6 ps (94fdf78). After the tree the worst paths of that kind of
   result start at a chain's tail flop whose QN drove its `scan_out` port
   118 um away on the functional net (27 fF on an SDFHx1). Since commit
   c185ba6 each tail flop drives its port through a scan-out buffer beside
   it, and the repair after the tree closes setup as on the baseline (0.0
   ps from -72.9, against -35.5 ps without the buffers); this has not been
   detailed-routed. The insert adds 4.8% of half-perimeter wire length
   after the tree and `reorder -stage cts` 6.9% more, around its delay and
   isolating cells and in the links of the clock-arrival order
   (`runs/vu-tpi`).
4. Functional hold on the tool's routed result fails at 255 endpoints
   against 15, mostly flop-to-flop paths in `u_core` that the tool does not
   edit, and the chain-head lockup latch `tpi_lockup_14`, fed from
   `scan_in[6]`, fails at the slow corner because the functional SDC cuts
   hold only at SI pins. The tool's tree matches the baseline's within 5 ps
   at every clock net's mean leaf arrival, so the cause of the extra
   endpoints is open. Stock runs perturbed at placement fail hold at 79
   endpoints (0.80, -67.3 ps) and 25 (0.81, -24.1 ps), so the spread of
   routed hold is wide in this flow.
5. Shift hold after routing is not zero: 8 SI pins on the routed result,
   all on links between clock-tree leaves. Since commit deb80e8 a delay cell
   with no legal site at its end of a link goes to the other end, which
   leaves 9 pins unmended after the tree instead of 19 (worst -24.3 ps
   instead of -88.1 ps), not routed. `reorder -stage route` has not run at
   full size. On the reduced block its ECO route once left 150 routing
   violations (tool files of f41d481), which were not seen again: on a new
   stock route the tool of b697f3d stopped at once on DRT-0155, because
   the route stage set the signal layers from the guides (M1 to M6) over
   the stored M2 to M7. Since commit 0f68f91 it keeps the stored range, and
   a reorder of 45 nets there routed clean in four iterations. What caused
   the 150 violations is not known. The ECO route takes 17 minutes on three
   threads, since each iteration covers the whole die
   (`runs/vu-reduced-e2e`).
6. The stock tree's `core_clk` leaves arrive between 226 and 325 ps at the
   fast corner, up to 98 ps apart within one gated write-back net, and the
   repair after the tree pays for that skew with 7,402 hold buffers (5% of
   the cell area). Their legalisation needs bounds of 1,500 by 300 um,
   which leave it unbounded on this core. The tree builder's
   `-balance_levels` is obsolete in this OpenROAD; no other tree setting has
   been tried, since it would change the frozen flow (`runs/vu-baseline`).
7. `replay` is not built; it stops with a 'not built' error.
8. The reduced vector unit has 8,817 cells, not about 5,000, because about
   6,000 cells (the 32-bit element width set by the macro, the configuration
   crossing, the queue and counters) do not scale with its parameters.
9. The end-to-end run in CI stops after the stock clock tree and
   `reorder -stage cts`, which keeps CI near twenty minutes. The reduced
   block's detailed routing takes 21 to 25 minutes and the route-stage
   reorder's ECO route about 20, so routing, the route-stage reorder, the
   routed chain bench and signoff's placement and equivalence checks of the
   reduced block are not in CI. A generated block of 102 scan flops is
   routed and taken through the route-stage reorder in CI instead
   (`tests/cases/tpi/dev-route`).
10. The fault simulator runs faults that disturb the shift (SE pins and
    clock gate enables) through an explicit shift engine for at most 256
    patterns, starting from an unknown state. On the reduced block 305 of
    20,000 sampled faults stay undetected only because their unload stays
    unknown. A lockup latch whose clock pin is stuck at its opaque level
    breaks the chain, but is counted undetected (class `clock`).
11. The tool's untestable classes were a COP estimate on the input netlist
    (21,316 blocked and 7,429 held faults on the full block, where the
    simulator found 1,537 and 1,180 undetected). They are now computed by
    the simulator's rules on the written netlist, and on the reduced block
    both class lists agree fault for fault on the start and on the inserted
    netlist, which the end-to-end run checks in CI. The full block has not
    been run with them.
12. The stock stitching is a placement-ordered stand-in
    (`flow/scan_stitch.tcl`), because `execute_dft_plan` mixed rising and
    falling flops of one clock in a chain reported as falling and made one
    chain per clock.
13. Six signoff mutants of the reduced block and three of the full block
    survive (among them a bank chip enable stuck at 1 and a clock gate on
    an inverted clock), for which no input that shows them was found. The
    mutants planted in the flow's SDCs are caught only by the freeze check.
14. Every cell that the tool adds is sized by its load, its slew and its
    slack, after insertion, after stitching and in both `reorder` stages,
    and lockup latches keep their master behind a buffer of their own
    (specification, Cell choice). This has run on the reduced block through
    `reorder -stage cts` only, where all 168 outputs of the tool's cells
    stayed within the rule, the worst a NAND2x1 control gate at 17.7 fF
    (0.38 of its limit) with a derated slew of 304 ps against 320. The slew
    is held to the Liberty limit itself, not to `load_ratio` of it, and how
    much it grows in routing was not measured, so such a gate may still
    fail signoff's slew check after routing. Drives never shrink, so a cell
    whose neighbour is placed again may keep a larger drive than its load
    needs. The route stage's recheck and its isolation of far links on
    global-routing parasitics have not run on a routed database, and the
    routed result that failed at `tpi_lockup_15/Q` (47.4 fF against
    46.1 fF) predates them.
15. Every change-list line is anchored (sites with the sinks of their
    branch, TP-FF lines with their test-control loads by port, lockup and
    scan-out lines with their chain neighbours), but `replay` is not built,
    so no anchor has been resolved on a dropped netlist. The tool's
    test-control loads follow the buffered trees of `scan_en` and
    `test_mode` in the generated trees case (`tests/cases/tpi/dev-trees`)
    and, outside CI, on a reduced start whose two nets `repair_design`
    buffered in a build copy (68 buffers): 15 TP-FFs and 123 points as
    before, and the checks of the trees case pass on its 54 new tree loads,
    15 of them the tool's inverters on the inverted `test_mode` branch that
    feeds the macro gating. The stock flow does not build those trees yet
    (item 17).
16. The margins were derived again from the baseline without the repair
    hook (105 ps of setup, 35 ps of shift hold, 5 ps within a leaf, against
    50, 40 and 5 ps before), and the baseline rebuilt from the committed
    files gave the same figures (`runs/vu-baseline`). The tool's routed
    result ran with the earlier ones. The split by link (2.6 ps within a
    leaf) was not measured again on the rebuilt baseline.
17. Since the third freeze the `scan_en` tree is built by placement
    clusters ahead of the resize step's repair (`flow/resize_pre.tcl`): on
    the full start 256 leaf buffers of at most 32 SE pins, 32 above them and
    4 below the port buffer. The repair alone had strung 19 buffers in
    series to the farthest pin (item 32). `test_mode` drives one inverter
    through its port buffer. No pin of the trees is among the slew or
    capacitance violations of signoff's electrical check on the third
    freeze's baseline. The tool has not run on that start, so its loads on
    the tree (TP-FFs, lockup latches, its own buffers) have been timed only
    on the reduced block.
18. The capture SDC follows the capture protocol since the second freeze,
    at the BIST controller's gap of two controller cycles since commit
    bd9e697, so paths between clocks are no hold races (`tests/cases/capture`
    and the start checks of the end-to-end run show it), and the tool mends
    hold on its own paths in capture and shift at both corners. On the third
    freeze's baseline capture hold fails only on the 3 same-clock paths
    that fail functional hold (-6.4 ps). Setup within one clock is timed
    over the whole capture period, which is looser than the protocol's
    spacing from the last shift edge.
19. Selection depended on the number of rescoring processes until commit
    fa43b30; the tool's tests compare one against three processes on a
    three-lane block, but not on the reduced or the full block.
20. Signoff's early run on the third freeze's start passes its sdc,
    constrained and exceptions checks in all modes (the end-to-end run
    checks the same on the reduced start). The clock check fails on slew at
    the typical corner: 7 flops on the first freeze's baseline, 17 on the
    third's (157.9 ps against 60, led by a 13-flop leaf of
    `u_core.clock_wb[2]` near the top edge), and it failed on port skew in
    the tool's routed result, led by `tpi_lockup_14/CLK` (113 ps against 75
    at the slow corner), which has not been run again.
21. The detailed router keeps its own end iteration since the second
    freeze; the first freeze's results ran with 16, and the tool's routed
    result stopped at that cap.
22. `reorder -stage route` judges every far link again on global-routing
    parasitics with the margins and `load_ratio` of placement, which are
    derived from the placement-to-route change and so are stricter than
    that stage needs. How many buffers and resized cells this adds at full
    size, and what the ECO route then costs, is not known.
23. Signoff's configuration now lists the lockup latches as allowed
    latches (`signoff/vu_tpi.toml`, for the tool's results), `core_clk` and
    `mem_clk` as related clocks, and the `cfg_clk` chain tails that drive
    `scan_out`. The structure and crossings checks pass on a routed stock
    result of the first freeze (noise run 0.79); the logic group, equiv
    included, has not been run on a tool result since. Control points stay
    refused on the whole combinational fan-in of the logic between
    synchroniser stages (`SYNC`), so a reset that also clears many ordinary
    flops loses every control point. A narrowed rule that kept the control
    gate's output off that logic and drove only the net's other loads was
    built and measured on the reduced block: it admitted 1-control points on
    the buffered `rst_cfg` and `rst_core` nets and left 4,156 faults
    undetected against 2,704 (a copy refusing those two nets gave 2,704
    again), while the tool's estimate improved. It was taken back out
    (commit 908d161). The estimate does not model what a control point on
    a reset does to the observability of the flops it clears.
24. The capture SDC bounds `scan_in` at one core period, but the port's
    input delay of 35% of the capture period counts against that bound, so
    every `scan_in` path misses it (by 3,658 ps on the reduced block's
    start) and capture setup fails there (listed miss
    `capture.scan_in_bound`). Signoff's rules leave no form that meets all
    of them: its port budget asks for 35% of the 12 ns capture period, its
    limit on `set_max_delay` is one core period, and a false path or a
    static crossing leaves the chain heads of `mem_clk` and `cfg_clk`
    without the bound that its constrained check asks for (tried on the
    reduced start with signoff's early run). The same port budget makes one
    output fail capture setup on the routed baseline: `mp_ready`, timed
    against `mem_clk` with an output delay of 35% of the 12 ns capture
    period (4,200 ps), comes from the `core_clk` register `u_core.bank_req`
    and has only the 4,000 ps gap between the two pulses.
25. The run-time aim is not met. On the full block `insert` takes 43
    minutes with 3 threads beside other flow runs, 33 of them in selection:
    the rescoring trials bound the initial solution and the exchange, and the
    refill's 61 rounds each sweep the whole model for a few points. The
    insertion phase reads each driver pin's slack right after another
    point's path search, which costs about 40 ms a read. A refill that
    refused candidates fitting no TP-FF when they were pooled took 251 s
    against the 951 s of the refill in use, but chose worse by the tool's
    estimate (46,431 against 46,384), so it is not used
    (`runs/vu-tpi-runtime`).

26. The second freeze never routed: its first global route left 1,350
    gcells over capacity (776,623 um of wire, against none and 552,225 um
    on the first freeze), and its two noise runs stopped the same way
    (`runs/vu-baseline/refrozen`). The third freeze changed the netlist
    (the handshake) and the `scan_en` tree, and its baseline routed with
    no overflow (564,631 um), as did the mended RTL with the second
    freeze's flow files (524,425 um, run `b9c57801c20869dd`). Which change
    of the second freeze made its placements congest was not settled. The
    third freeze's margins and noise allowance have not been derived and
    no tool result has run on its start, so every bar stands as judged
    against the first freeze.
27. Trying the user guide as a new user found places where the code and the
    specification disagree: the specification's test blocks say the vector
    unit holds `test_mode` at 1, where the code refuses a `held` entry for
    it; the settings table says `scan_in` is driven by the `scan_clock`'s
    rising edge, where the chain-end rules, the shift SDC and the code use
    the falling edge; a missing wire RC file stops with status 1 and a
    stack trace, not status 2; a macro without Liberty is not refused, so
    its paths go untimed; with one chain a scalar `scan_in` passes the port
    check and fails later; the clock names are checked against the shift
    and capture SDCs only; some input errors are raised only after editing
    has begun, and an illegal input placement is reported with status 1;
    and `threads N` runs N rescoring processes beside OpenROAD's own.
28. The fault classes follow single paths: where two copies of a fault
    meet at an AND gate both tools call it blocked, though the independent
    model of the simulator's tests detects it at pattern 0, so a few
    detectable faults may be counted as undetected. `insert` on an input
    whose chain holds a latch that is not its own stops in the class step
    with an input error about its own result. The tool's estimate of
    undetected faults on the classes case (285 of 306) counts scan and
    shift-clock faults as undetected.
29. Selection gives a 1-control on a clock-gate enable net itself no gain
    (its exact rescoring reads a loss of 1.7e-06), while the same point one
    gate before the enable scores 7.4; the cause was not found. The tool
    finds its own paths for the capture-hold mend by the names of its
    cells, uses `hold_margin_ps` (derived for SI pins) on them after the
    tree, and records the delay cells that `insert` adds for them in no
    change-list line. The mend's search per TP-FF has not been timed on
    the full block.
30. Replaced site gates are marked on their instances (`tpi_replaced`),
    which a database rebuilt from the netlist loses, so `reorder` on such a
    database leaves them unsized. LEF files of the `lef` setting that hold a
    master missing from the database are read again whole. A cell made
    for one TP-FF group's test-control loads serves only that group.
31. `tests/cases/capture/run.sh` was written with the capture SDC it checks.
    The capture SDC's independent checks are the start checks of the
    end-to-end run (`flow/test_start.sh`), written from the specification.
    Selection with one and with several rescoring processes has not been
    compared on the reduced block in CI (item 19).
32. The settling of `scan_en` at the SE pins is met on the third freeze's
    baseline: with signoff's parasitics the worst setup slack is 1,092.2 ps
    at the slow corner and the worst hold slack 2,025.8 ps at the fast,
    against a controller cycle of 2,000 ps, over all 6,306 SE pins
    (`flow/settle_timing.sh`, `runs/vu-baseline/third-freeze`). It is met on
    the routed reduced block (`runs/vu-reduced-settle`) and, in CI, on the
    tool's reduced result after the tree and the reorder with placement
    parasitics. The tool's full-size routed result has not been timed. The
    check is a project script, not a signoff mode, because signoff's port
    budget asks for an input's minimum delay to be at most 5% of its clock's
    period, and the settling window needs a minimum of one controller cycle.
33. The shift SDC gives each clock the default waveform, high for half of
    the shift period (3,000 ps on the vector unit), where the BIST
    controller holds each block clock high for one controller cycle (2,000
    ps). Paths from a rising to a falling edge are therefore timed in shift
    with 1,000 ps more than the controller gives them, and paths from a
    falling to a rising edge with 1,000 ps less. Shift hold and the tool's
    margins were derived with this waveform, which was not changed.
34. The smoke bench checks that `snapshot` holds still around its sample
    only when built with `INTERNAL_PROBES`, as `tests/cases/vu/run.sh`
    builds it. Signoff's bench may not reach inside the design and builds it
    without the define, so signoff's runs of `reset_core_status` pass on
    the handshake before its mend as well.
35. Signoff's electrical check fails on the third freeze's baseline with
    260 pins over 320 ps of slew at the slow corner (643.8 ps at worst),
    on functional nets and chain links buffered by the placement repair
    (for example `u_core.wb[1].lmask_q[4]`, an SDFHx1 driving six buffers).
    The run before the flow changes left 34, the first freeze's baseline
    was not checked for it, and the cause was not examined.

## Packages

The project uses the tools installed on the machine (OpenROAD, Yosys,
Verilator, Icarus Verilog, signoff) and Debian's cmake, g++, make,
zlib1g-dev, python3, tcllib and time.
