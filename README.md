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
| tool | `tests/tpi/run.sh` | insert on placed fixtures: equivalence, control, chains, SCANDEF, report, change list, bad inputs, the route stage's ECO route and its retry on DRT-1231 with the router replaced, and the port and load rules of insert and reorder (`tests/cases/tpi/dev-load`) |
| review cases | `tests/review/run.sh` | directed cases of the design review |
| tool self-tests | `tests/cases/tpi/dev/run.sh` | input checks on good and bad inputs, COP against truth tables and finite differences, the crossing pass |
| tool editing | `tests/cases/tpi/dev-edit/run.sh` | insert and `reorder -stage cts` on a generated block, SCANDEF reader on bad files, dont_touch check, the setup guard of reorder's delay cells |
| chain order | `tests/cases/tpi/dev-order/run.sh` | `reorder -stage cts` after a clock tree on a generated block: runs in falling clock arrival with leaves kept together, and the shift-hold margin of links within one clock net (`hold_margin_leaf_ps`) applied by link, and delay cells placed at the other end of a link whose preferred end is blocked, each checked from a separate timer session and on altered inputs |
| refill after sharing | `tests/cases/tpi/dev-refill/run.sh` | insert with one point a TP-FF on budgets of one and two: points traced from the netlists against the sharing rules, BUDGET refusals against the points, bad `points_per_tpff` values |
| vector unit | `tests/cases/vu/run.sh` | lint and the self-checking smoke bench of the reduced block |
| freeze | `flow/test_frozen.sh` | the frozen vector unit against its checksum list |
| documents | `tests/doc/run.sh` | the specification and review table build without warnings |
| mutants | `tests/mutants/run.sh` | every planted fault of `tests/mutants/table.tsv` is caught |
| end to end | `tests/e2e/run.sh` | reduced vector unit: stock start, insert, stock clock tree, `reorder -stage cts`, fault simulation of both netlists, structural check and chain bench of the reordered netlist |

`make test` runs the end-to-end run beside the unit scripts. On this machine
a clean run of `.ci/run` at commit 10a26a7, in a fresh clone with an empty
HOME and beside a full-size detailed route, took 20 minutes 26 seconds and
ended `677 passed, 0 failed`; the commits after it change only the README
and `runs/`.

Full-size runs are make targets in `flow/`, run outside CI: `vu-baseline`
(the start and the stock baseline), `vu-noise` (six placement-perturbed
reruns), `vu-tpi` (the tool on the start and the stock flow on its result,
with `reorder` after the tree and after routing) and `signoff-NAME`.
`flow/measure.sh` runs the fault simulator on every collapsed fault, the
structural check and the chain bench of a full-size netlist. `make full` runs
them all.

## Status

The full-size figures come from the flow files of commits d1f1bd3 (to
placement), 785c9d4 (the clock tree) and 07de755 (global and detailed
routing with the repair hook, and finish), and from the tool files of commit 7b3841c
(insert with the refill, and `reorder -stage cts` on its six-point result)
and of commits 3582a13 and 428b0b9 (the earlier insert and reorder whose
global route is recorded), and from the tool files of commit 22d679f (the
current selection, with the margins of 50 and 40 ps and with the old ones,
and `reorder -stage cts`, run again with the shift-hold margins of 40 and
10 ps), and from the tool files of commits 097dd58 (the same insert rebuilt)
and ca77e81 (`reorder -stage cts` with 10 ps, routed to the end and signed
off, and with 40 and 10 ps by link), and from the tool files of commit
d4556f7 (port and load rules: insert, the stock clock tree and `reorder
-stage cts` with the settings of that commit and, with the 5 ps leaf margin,
of commit a259baa, and that database routed with the repair hook until
its fresh global route was stopped), and from the tool files of commits
69b6d1b and 94fdf78 (`reorder -stage cts` again on that tree; the 94fdf78
result routed to the end beside a stock reference, both without the repair
after global routing) and deb80e8 (`reorder -stage cts` with delay cells at
the other end of their link, not routed), in the runs
`runs/vu-baseline`, `runs/vu-noise`,
`runs/vu-period`, `runs/vu-tpi` and `runs/vu-tpi-1400`; the reduced
end-to-end figures come from `runs/vu-reduced-e2e`. The baseline's signoff
covers its timing, placement, routing and antenna groups.

| item | state |
|---|---|
| specification, review table | written; review rows say which are covered |
| vector unit RTL and smoke bench | 44,525 cells after synthesis, 44,144 standard cells placed; the bench passes on the reduced block |
| stock flow, start | the start (`3_place.odb` at 1500 ps) is recorded in `runs/vu-baseline` and frozen in `flow/vu.frozen.sha256` |
| core period | 1500 ps; 1400 ps did not close after the clock tree (`runs/vu-period`) |
| baseline after routing | routed with the repair hook (0 detailed-routing violations after 8 iterations, 3 h 35 min, peak 18.9 GB) and finished; signoff reads functional setup -598.9 ps (100 endpoints) at the slow corner, hold -51.8 ps (80) at the fast, shift hold -110.6 ps at 1,016 of 8,643 SI endpoints and capture hold -85.8 ps (517) at the fast corner; placement and routing pass; 60,680 of 233,380 faults undetected on the routed netlist (`runs/vu-baseline`) |
| noise allowance | open: four perturbed runs and the baseline through global routing with the hook (setup WNS sigma 218 ps, hold 13.3 ps, area 39.5 um2); of the five routed runs the specification asks for, the one at 0.81 is routed clean and signed off (setup -92.6 ps, hold -28.0 ps, run of the frozen flow files in this record) (`runs/vu-noise`) |
| fault simulator | every collapsed fault of the full block in 10 to 15 minutes on 3 to 4 threads |
| baseline coverage profile | 59,815 of 230,472 collapsed faults undetected on the start's netlist (`runs/vu-baseline/coverage.md`) |
| chain bench, structural check | pass on the tool's full-size netlist after insert and after `reorder -stage cts`; the stock chains fail the structural check (no lockup latches, lengths 12 to 218) |
| tool on the reduced block | in CI: insert, four chains of 398 to 399 with seven lockup latches, `reorder -stage cts`; structural check and chain bench pass (`runs/vu-reduced-e2e`) |
| tool on the full vector unit, port and load rules (commit d4556f7, settings of a259baa) | insert in 1,757 s to 2,097 s beside two routing runs, 62 TP-FFs, 388 control and 380 observation points, 320 candidates refused with PORT, 36 control gates sized up, none refused with LOAD; 0.506 of the stock start's undetected faults placed (30,251); after the stock tree, `reorder -stage cts` with 40 ps between leaves and 5 ps within one: 688 delay cells, 117 SI pins unmended, functional setup -15.5 ps, +3.1% area after the tree, 0.540 undetected after the reorder, structural check and chain bench passing (with 40 ps everywhere 5,337 delay cells, +7.7%, 0.565); its routing with the repair hook was stopped in the fresh global route with about 2,500 gcells over capacity (`runs/vu-tpi`, Port and load rules) |
| tool on the full vector unit routed to the end (tool files of 94fdf78, block settings, repair after global routing left out, beside a stock reference routed the same way) | detailed routing clean after 17 iterations; signoff: functional setup -642.9 ps (103 endpoints) against the reference's -114.6 (55), hold -35.3 ps (255) against -21.6 (15), shift hold -60.2 ps at 8 SI pins against 955, routing and placement pass; 31,325 undetected (0.516 of the routed baseline); structural check and every chain bench test pass; +2.6% area; first global route with 15% more wire than the reference (`runs/vu-tpi`, The block's settings routed beside the baseline) |
| tool on the full vector unit, reorder cells kept with their links (commits 69b6d1b and 94fdf78) | `reorder -stage cts` on the same tree: no cell driving nothing (417 isolating buffers did with a259baa); with far links isolated only where the feeding flop lacks setup slack or load room (94fdf78) 58 isolating buffers, 772 delay cells, 21 SI pins short (worst -88.1 ps at one pin with no legal site, next -34.0), functional setup -15.5 ps, +2.6% area after the tree, 31,325 undetected (0.524 of the stock start, 0.516 of the routed baseline); structural check and chain bench pass; not routed (`runs/vu-tpi`, Reorder cells kept with their links) |
| tool on the full vector unit, current selection (commit 22d679f, rerun with 097dd58 and ca77e81) | insert in 1,364 s (select 1,109 s), 62 TP-FFs, 362 control and 382 observation points, 0.518 of the stock start's undetected faults with the margins of 50 and 40 ps and 0.443 with 20 and 10; the stock clock tree and `reorder -stage cts` (833 s, 5,379 delay cells, 1,108 SI pins unmended, +7.6% area after the tree); with 40 ps its stock global route did not converge and was stopped; with a shift-hold margin of 10 ps (169 delay cells, +2.3% area after the tree) it was routed without the repair after global routing and finished (run `c5cfea7692bb0ed9`, 2 routing violations left after the 17 iterations allowed); signoff reads functional setup -160.6 ps (119 endpoints), hold -33.8 ps (58), shift hold -50.8 ps (25 of 8,729 SI endpoints at the fast corner, on links between clock-tree leaves) and capture hold -134.3 ps (471); 31,878 of 237,932 faults undetected; structural check and every chain bench test pass on the routed netlist. With 40 ps between leaves and 10 ps within one, the reorder adds 610 delay cells (+2.9%) (`runs/vu-tpi`, The 10 ps result routed to the end) |
| tool on the full vector unit, earlier selection | insert with sixteen points a TP-FF and the refill in 1,902 s (selection 1,410 s), all 62 TP-FFs, 371 control and 381 observation points; with six points and the refill, the stock clock tree and `reorder -stage cts` (863 s) ran and the structural check and chain bench pass after them; an earlier result was globally routed with the hook (9,160 overflows) and its detailed routing stopped (`runs/vu-tpi`) |

| bar | state |
|---|---|
| undetected faults at most half of the stock block's | not met. Tool files of 94fdf78 with the block's settings, after the tree and the reorder: 31,325, 0.524 of the stock start's 59,815 and 0.516 of the routed baseline's 60,680 (placed, d4556f7: 30,251, 0.506). Current selection (commit 22d679f), placed: not met with the specification's margins of 50 and 40 ps (31,003 against 59,815, 0.518), met with the old 20 and 10 ps (26,509, 0.443); after the tree and the reorder 0.543 with 50 and 40 ps; the routed netlist of the 10 ps shift-hold margin leaves 31,878, 0.525 of the routed baseline's 60,680 (not met). Earlier selection: met on the placed netlists with sixteen points a TP-FF and the refill (tool files of commit 7b3841c, sixteen now the default): 27,733 against 59,815, ratio 0.464 (all faults); not measured after the tree with it (six points and the refill: 0.559 after the tree) |
| zero shift-hold violations after routing | not met: the routed result of the block's settings (no repair after global routing) has 8 SI pins short at the fast corner (worst -60.2 ps), the stock reference routed the same way 955. Earlier: the routed 10 ps result has 25 SI endpoints short at the fast corner (worst -50.8 ps, signoff), 2 and 5 at the slow and typical corners; the 25 that OpenSTA finds at the fast corner are all on links between clock-tree leaves; the baseline has 1,016 |
| lockup latch at every clock change and losing edge change, lengths within one | met on the full-size netlist after insert, after the reorder and on the routed netlist (10 ps shift-hold margin; 32 chains of 198 or 199, 21 lockup latches) |
| every chain shifts and captures in simulation of the routed netlist | met on the routed full-size netlist (10 ps shift-hold margin) and, in CI, on the reduced block after the reorder |
| setup, hold and DRC within noise of the baseline, area at most +3% | open: routed beside a stock reference without the repair after global routing (tool files of 94fdf78), the tool's result reads setup -642.9 ps against -114.6, hold -35.3 against -21.6, no routing violation, area +2.6%; no noise allowance exists (the global routes of the perturbed stock runs spread from -61 to -613 ps of setup, known issue 2), so the bar is not judged (known issue 3). Earlier: no tool result with the block's settings has been routed through the baseline's flow (known issue 3); after the tree the tool files of 94fdf78 give +2.6% area (7,268.0 against 7,085.9 um2) and functional setup -15.5 ps. No noise allowance, and the one routed tool result skipped the repair after global routing that the baseline had, so its figures do not judge the bar. It reads functional setup -160.6 ps against the baseline's -598.9, hold -33.8 against -51.8, and 2 routing violations against none; area +2.3% on the baseline after the tree (7,249.9 against 7,085.9 um2; the routed baseline 7,248.5) (`runs/vu-tpi`) |
| tool run time under 30 minutes | current selection: insert 22.7 minutes and `reorder -stage cts` 13.9 minutes on 10 processes, insert 25.3 minutes on 14 (the same result), and `reorder -stage cts` 15.9 minutes with the 40 ps shift-hold margin and 7.1 with 10 ps; earlier: insert 28 to 32 minutes beside other full-size runs with the refill, and `reorder -stage cts` 14 to 18 minutes on the full block; the route-stage reorder is not timed at full size |

## Known issues

1. With the current selection (tool files of commit 22d679f) and the
   vector unit's settings, which give the specification's margins of 50 ps
   of setup and 40 ps of shift hold, the placed full-size netlist leaves
   31,003 of 234,838 faults undetected, 0.518 of the stock start's 59,815,
   over the bar of 0.5. The same insert with the old margins of 20 and
   10 ps leaves 26,509 (0.443): the larger setup margin refuses 3,316
   candidates for slack against 1,584 (`runs/vu-tpi`). After the tree and
   the reorder the first gives 0.543. Earlier selection: the bar was met
   on the placed full-size netlist by the
   tool's default (sixteen points a TP-FF and the refill after sharing,
   run with the tool files of commit 7b3841c): 27,733 against 59,815 undetected, ratio 0.464
   (`runs/vu-tpi`). It is not yet measured after the clock tree or routing
   with that default. With six points and the refill the ratio was 0.553
   placed and 0.559 after the tree and the reorder; sixteen without the
   refill gave 0.413 placed, and the first insert at 1400 ps 0.602. On the
   reduced block sixteen does worse than six (sampled, placed: 2,142
   against 1,062 with the refill, stock 4,367), and the cause is not known;
   in the last CI run its reordered netlist after the tree left 2,255
   sampled faults undetected against 4,367 (0.516). A probe with sixteen
   observation taps a TP-FF instead of eight doubled the observation points
   (725) and left more faults undetected (31,487 against 30,251 placed),
   though the tool's own estimate improved; the tool's estimate of an
   observation point's gain is too high, and why is not known
   (`runs/vu-tpi`).
2. The noise allowance is not set. Six placement-perturbed runs (densities
   0.785 to 0.83) went through the clock tree, where their hold repair
   spread by 892 buffers (0.6 points of area, one standard deviation). At
   0.83 global routing failed with congestion. Four of the others and the
   baseline finished global routing with the repair hook, where setup WNS
   spread from -61 to -613 ps (sigma 218 ps over the five), driven by the
   overflow that the hook's fresh route leaves (0 to 5,604); 0.785 was
   stopped in its repair (`runs/vu-noise`). One noise run (0.81) has been
   detailed-routed, clean after nine iterations in 1 h 57 min on 7 threads
   (18.5 GB), and signed off at -92.6 ps of setup against the baseline's
   -598.9 ps; the specification asks for five, so the routed allowance is
   not set. The run at 0.79, restarted from its global routes, went back
   up from 203 to 1,354 violations at its seventeenth iteration, exactly
   as before, and 0.80 reproduced its 5,604 overflows after the hook's
   fresh route; neither has a routed result (`runs/vu-noise`).
3. The tool's result with the vector unit's settings has not been routed.
   After `reorder -stage cts` with the 40 ps shift-hold margin (5,379
   delay cells) the stock global route left about 1,800 gcells over
   capacity after its 30 extra iterations and went on dropping the clock
   nets' routing rules one net at a time, 30 iterations each; it was
   stopped after 67 minutes (`runs/vu-tpi`, tool files of commit 22d679f).
   The same database reordered with the tool's default of 10 ps (169 delay
   cells) routed globally without overflow, but the repair hook's fresh
   global route after its repair did not converge either. The hook's fresh
   route overflows on the tool's result because of the repair before it:
   routed afresh with no repair between (`flow/grt_fresh.tcl`) the block
   gave the first route again, with no overflow, while the hook's
   legalisation after its 506 repair and hold buffers moved cells by
   51,497 um in all and raised the wire length estimate by 16%, after which
   1,446 to 3,319 gcells stayed over capacity. The baseline's own
   legalisation in that step was not kept, but two stock runs perturbed at
   placement (densities 0.81 and 0.79, rerun with the frozen flow files)
   moved cells by 7,102 um (HPWL +2%) after 285 repair buffers and by
   20,892 um (+7%) after 661, and only the second one's fresh route
   overflowed. No bounded legalisation has been tried. The 10 ps result was therefore routed and finished without the
   repair after global routing (run `c5cfea7692bb0ed9`), with the detailed
   router's end iteration set to 16 for time: it left 2 M3 spacing
   violations after 17 iterations (3 h 18 min on 14 threads), where the
   baseline ended clean after 8. Its signoff figures are in the status
   table; without the baseline's repair step they do not judge the bars,
   and signoff's electrical check finds up to 30 outputs of the tool's own
   buffers and control gates over the capacitance limit (item 14).
   `reorder -stage route` has not run at full size.
   The result with the block's own settings (tool files of d4556f7,
   settings of a259baa, 688 delay cells) went into the same routing flow
   as the baseline, repair hook included (run `96f8e3a6ad731106`). Its
   first global route had no overflow, but the hook's repair found 96 setup
   and 692 hold endpoints short (the stock reruns 49 and 154, 62 and 410),
   ran 1,227 s and stopped with hold at -72.1 ps, and its legalisation
   moved cells by 76,740 um (HPWL +22%). The fresh route then kept about
   2,500 gcells over capacity and was stopped after 1 h 50 min. A probe of
   the first global route found 117 functional hold endpoints below 0 ps
   (0.81 rerun: 26), worst -158.4 ps on flop-to-flop paths that the tool
   does not edit, whose capture clock the stock tree of the tool's insert
   delays by about 39 ps more than the rerun's tree does. Against the
   baseline's own tree, rebuilt from the start, the tool's tree is not
   later: every clock net's leaves average within 5 ps of the baseline's
   (`runs/vu-baseline`, Clock-tree latency by leaf), so the rerun was the
   wrong reference and the cause of the extra hold endpoints is open. Routed
   without the repair after global routing beside a stock reference routed
   the same way, the tool's result has 15% more wire, and its first global
   route reads setup -525.4 ps against -104.1 and 184 hold endpoints
   against 9; the insert adds 4.8% of half-perimeter wire length after the
   tree and the reorder 6.9% more (`runs/vu-tpi`, The block's settings
   routed beside the baseline).
4. The block's flow files changed after the tool first ran on the block, at
   1400 ps: the core period moved to 1500 ps, the functional and capture SDCs
   remove the SI hold checks, legalisation after the repairs gets wider
   bounds, and the repair after global routing runs in a hook
   (`flow/grt_post.tcl`) that routes the whole block afresh after it,
   because the incremental global route that follows the flow's own repair
   ran over an hour without ending on the full block. Each change
   followed a failure of the stock flow itself, recorded in `runs/vu-period`
   and `runs/vu-baseline`. The tool's full-size insert at 1500 ps first
   ran with the SDCs of commit 3582a13, which still timed SI hold in
   functional mode; its sites' slack does not depend on that check, since
   scan paths are refused and the clocks are ideal at placement. The
   hook's fresh global route takes nets round congestion that its repair
   did not see, so the baseline read -613 ps of setup after it against
   -104 ps with no repair at all; the detailed router and the final report
   decide the routed figures. The routed baseline kept that detour
   (-598.9 ps at signoff, 100 endpoints), so it is weaker than the stock
   flow's own incremental repair would have left it, and a tool result
   judged against it would be judged against too weak a baseline.
   A probe routed the same database afresh once more and read -176.6 ps
   instead of -613 ps; a setup repair after it changed nothing, and the
   incremental route after that stopped on congestion (GRT-0232). So the
   routed setup depends on which fresh route the router finds, and a
   repair after routing does not cure it. The cause is the block's
   congestion after the tree's hold buffers, and removing it changes the
   frozen floorplan, which has not been done (`runs/vu-baseline`).
5. The legalisation bounds after the clock tree and after global routing are
   1,500 by 300 um, which leaves the legaliser unbounded on this core, so a
   cell may move far. Hold repair after the tree added about 7,400 buffers
   (5% of the cell area), and legalising them within the default bounds
   failed beside the bank pins and input ports. A floorplan that leaves room
   for hold buffers there would be one fix; the other is the tree itself,
   whose `core_clk` leaves arrive between 226 and 325 ps at the fast corner
   (up to 98 ps apart within one gated write-back net), which is the likely
   cause of the 2,631 hold endpoints that the repair mends. The tree
   builder's `-balance_levels` is obsolete in this OpenROAD and changed
   nothing; no other tree setting has been tried (`runs/vu-baseline`).
6. `replay` is not built; it stops with a 'not built' error.
7. The reduced vector unit has 8,817 cells, not about 5,000, because about
   6,000 cells (the 32-bit element width set by the macro, the configuration
   crossing, the queue and counters) do not scale with its parameters.
8. The end-to-end run in CI stops after the stock clock tree and
   `reorder -stage cts`, which keeps CI near twenty minutes. The reduced
   block's detailed routing takes 21 to 25 minutes, and the route-stage
   reorder's ECO route 30 to 80 minutes (item 21). So routing, the
   route-stage reorder, the routed chain bench and signoff's placement and
   equivalence checks are not in CI. `reorder -stage route` has completed
   on the reduced block by hand, with 150 routing violations left.
9. The fault simulator runs faults that disturb the shift (SE pins and clock
   gate enables) through an explicit shift engine for at most 256 patterns,
   starting from an unknown state. On the reduced block 305 of 20,000 sampled
   faults stay undetected only because their unload stays unknown. A lockup
   latch whose clock pin is stuck at its opaque level breaks the chain, but
   is counted undetected (class `clock`).
10. The tool's class counts differ from the fault simulator's: it reports
    21,316 blocked and 7,429 held faults on the full block where the
    simulator finds 1,537 and 1,180 undetected. Its total estimate after
    insertion (46,539) is near the measured count when the faults on chain
    clocks, which the simulator now counts detected, are added back.
11. The stock stitching is a placement-ordered stand-in (`flow/scan_stitch.tcl`),
    because `execute_dft_plan` mixed rising and falling flops of one clock in a
    chain reported as falling and made one chain per clock.
12. Signoff's bench, coverage and mutants checks pass on both
    configurations (100% of lines and branches; mutants 26 of 30 and 18 of
    20 reduced, 29 of 30 and 18 of 20 full), and its gatesim on the reduced
    block and on the full block's final netlist of the stock reference
    routed without the repair after global routing (item 27); the
    baseline's own routed database was not kept, so its netlist has not
    been through gatesim. Six mutants of the
    reduced block survive (among them a bank chip enable stuck at 1 and a
    clock gate on an inverted clock), for which no input that shows them
    was found.
13. The mutants planted in the flow's SDCs are caught only by the freeze
    check, which catches any change of a frozen file; a constraint mutant in
    a tool fixture is caught by the tool's tests.
14. The tool's TP-FFs are always RVT and keep their drive, as do lockup
    latches, and its legaliser ignores cell padding. On the routed 10 ps
    result (tool files of commit ca77e81) signoff found 10 outputs of the
    tool's cells over the capacitance limit in functional mode and 30 in
    shift mode (worst `tpi_ctl_442/Y`, a NAND2xp5 control gate at 49.0 fF
    against 23.04, already 37.5 fF at placement, and HB1xp67 isolating
    cells up to 34.8 fF). Since commit d4556f7 every cell that the tool
    adds or replaces is sized by its load to at most half its limit at
    placement (`load_ratio`, derived in the specification from the routed
    growth of the same cells' loads) and isolating cells are buffers; this
    passes the tool's tests and has not been routed at full size. The
    load is checked at placement only, so a cell whose routed load grows
    by more than twice (1% of the tool's outputs on that result) can still
    fail.
15. The change list has no anchors for TP-FF and lockup-latch lines.
16. The margins are derived from the routed baseline: 50 ps of setup
    (placement to route) and 40 ps of shift hold (clock tree to route),
    `runs/vu-baseline`. The routed baseline's setup kept the hook's detour
    (item 4), so the setup margin carries it, though the tool's routed
    10 ps result, which had no fresh route, lost 50.2 ps at the same
    percentile (`runs/vu-tpi`). The shift-hold margin is the
    99th percentile over every SI pin and is applied to every link, while
    after the tree a link between two flops of one clock-tree leaf has
    15.7 ps of shift hold at the least and 27.1 ps at the median (5,526 of
    the 6,357 links of the tool's result, OpenSTA, fast corner), so 40 ps
    puts a delay cell on nearly every link: `reorder -stage cts` added
    5,379 delay cells (169 with 10 ps), left 1,108 SI pins unmended for
    want of a legal site, raised the cell area to +7.6% on the baseline
    after the tree (+2.3% with 10 ps), read -220 ps of functional setup
    through the longer SI paths (-20 ps with 10 ps), and made the block
    unroutable (item 3). The setting `hold_margin_leaf_ps` gives links
    within one leaf a margin of their own: with 40 ps between leaves and
    10 ps within one, the same reorder added 610 delay cells, left 108 SI
    pins unmended and raised the area to +2.9% (tool's functional setup
    -17.0 ps), and 5 ps gives the same result, because no link within a
    leaf has less than 15.7 ps after the tree. On the tool's routed 10 ps
    result the links within a leaf lost 2.2 ps at the 99th percentile and
    the others 41.1 ps. The baseline's routed database was not kept, so the
    vector unit's settings take `hold_margin_leaf_ps` (5 ps) from the first
    routed stock rerun perturbed at placement (density 0.81), whose links
    within a leaf lost 2.6 ps at the 99th percentile and whose other links
    47.6 ps (`runs/vu-noise`; `flow/shift_hold_links.tcl` and
    `flow/hold_loss_by_link.tcl` split it). The other links keep the
    baseline's 40 ps, though that rerun lost more on them.
17. `scan_en` drives all 6,306 SE pins of the full block as one unbuffered
    net, in the baseline and in the tool's result, because every SDC holds
    it constant and the flow's repair passes over a net under case
    analysis. Timed as a signal it takes about 14 ns to settle, so the
    switch between shift and capture is not timed and signoff's electrical
    check is expected to fail on it. The flow needs a buffer tree on it
    after scan replacement.
18. Capture mode (`scan_en` 0, `test_mode` 1, all clocks together) has hold
    violations after the tree that neither flow repairs: the tool's timing
    reads -148 ps at the fast corner on its database and the stock flow's
    repair uses the functional SDC alone. Whether the capture protocol's
    ordered clock pulses make those paths false between clocks is not
    worked out.
19. Selection depended on the number of rescoring processes: a refresh
    wrote back as many rescored entries as there were processes. Fixed in
    commit fa43b30, and the tool's tests compare one against three
    processes on a three-lane block. It has not been compared across
    process counts on the reduced or the full block; the full-size figures
    of the earlier selection do not reproduce with the current one. The
    extra rescoring results that are kept aside are thrown away when the
    model changes, so two processes can be slower than one.
20. Signoff's constraint check fails on the 32 `scan_in` ports of the
    routed baseline: they are timed for setup with their hold cut, because
    the functional and capture SDCs remove the SI hold checks, and signoff
    wants a bounded delay (a `set_max_delay`) on such a port. Its clock
    check fails on port skew (18 of 997 `core_clk` port registers over
    75 ps) and on clock slew at 22 flops (`runs/vu-baseline`).
21. `reorder -stage route` on the routed reduced block stopped on DRT-1231
    (no access point on `scan_en`'s SE pin of a flop the reorder had not
    touched) whether the untouched nets' guides were cleared or kept. The
    tool now keeps every guide, removes the named net's wire and routes
    again (commit f41d481). A run of that code on the reduced block
    (`runs/vu-reduced-e2e`) rerouted `scan_en` once and ended with 150
    routing violations after five iterations, where the stock route had
    left none; the same 150 stood after the first iteration before the
    stop, so they do not come from the rerouted net, and their kind has not
    been examined. Each detailed-routing iteration runs over the whole
    block (about 10 minutes on two or three threads), so the route-stage
    reorder at full size would take about as long as the stock detailed
    route, and it has not run there.

22. With the tool files of commit ca77e81 the tool put control points on
    input port nets ahead of the stock input buffers (for example an OR2 on
    `cfg_addr[0]`), so on the routed 10 ps result signoff's port-buffer
    check failed on 71 ports, where the baseline passes it. Since commit
    d4556f7 a net that joins a port to its buffer is refused (`PORT`) and a
    port's input buffer is never replaced; this passes the tool's tests and
    has not been routed at full size.
23. The detailed router of the one routed tool result was stopped by its
    end iteration (16, for time) with 2 M3 spacing violations left; the
    router's default would have gone on.
24. The routed 10 ps result fails signoff's clock slew check at 7 pins (the
    baseline at 22), the worst a lockup latch's clock pin
    (`tpi_lockup_15/CLK`, 198.8 ps against 60 ps at the typical corner).
    The stock run perturbed at 0.81 fails the same check at 40 pins (worst
    196.3 ps), so the failure comes with the flow's clock tree; why this
    latch's leaf is slow is not examined.

25. `reorder` isolates a far link only where the flop that feeds it lacks
    setup slack or load room on placement parasitics after the tree (commit
    94fdf78). The choice is not revisited after routing, where a flop's load
    grows. Since commit deb80e8 a delay cell with no legal site at its end
    of the link goes to the other end, and a pin with no site at either end
    gets one `unmended` row: on the full block 9 pins stay unmended, all on
    registers of the bank write and read paths, the worst `u_mem.m0_wdata\[324\]$_DFF_P_/SI`
    at -24.3 ps of shift hold at the fast corner after the reorder (-88.1 ps
    before the change). That reorder has not been routed (`runs/vu-tpi`).
26. Signoff's logic group on the routed 10 ps result: equiv and size pass;
    structure fails because the 21 lockup latches are not listed as
    allowed latches, and crossings fails on crossings that the vector
    unit's configuration does not list (the block's own `core_clk` to
    `mem_clk` bank paths among them, in the baseline too) and on two
    synchronisers whose reset gate between the stages reads a control
    point that ORs a TP-FF into `rst_core` or `rst_cfg` in test mode. The
    current selection makes the same kind of point (`runs/vu-tpi`). Whether
    such a point is refused or listed as a crossing of the tool's results is
    not decided.
27. The stock reference routed without the repair after global routing
    (run `fcea83e970fcd2b8`) is stronger than the frozen baseline: clean
    after nine detailed-routing iterations, setup -114.6 ps and hold
    -18.8 ps in the flow's final report against the baseline's -598.9 and
    -51.8 at signoff. Whether it should replace the baseline, which the
    requirements define with the stock repair steps on, is not decided; the
    noise runs and the margins would then be redone in that flow.

## Packages

The project uses the tools installed on the machine (OpenROAD, Yosys,
Verilator, Icarus Verilog, signoff) and Debian's cmake, g++, make,
zlib1g-dev, python3, tcllib and time.
