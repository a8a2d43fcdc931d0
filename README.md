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
| fault simulator | `tests/fsim/run.sh` | 55 hand-made cases against an independent model and an Icarus bench |
| chain bench | `tests/bench/run.sh` | structural check and flush on good and faulty chains, edge pairs across two clocks |
| tool | `tests/tpi/run.sh` | insert on placed fixtures: equivalence, control, chains, SCANDEF, report, change list, bad inputs |
| review cases | `tests/review/run.sh` | directed cases of the design review |
| tool self-tests | `tests/cases/tpi/dev/run.sh` | input checks on good and bad inputs, COP against truth tables and finite differences, the crossing pass |
| vector unit | `tests/cases/vu/run.sh` | lint and the self-checking smoke bench of the reduced block |
| freeze | `flow/test_frozen.sh` | the frozen vector unit against its checksum list |
| documents | `tests/doc/run.sh` | the specification and review table build without warnings |
| mutants | `tests/mutants/run.sh` | every planted fault of `tests/mutants/table.tsv` is caught |
| end to end | `tests/e2e/run.sh` | reduced vector unit: stock start, insert, stock clock tree, fault simulation of both netlists, structural check and chain bench |

On this machine a clean run of `.ci/run` at commit 09f4f07 took 43 minutes
and ended `375 passed, 0 failed`, of which the mutation check took 11 minutes
and the end-to-end run 20.

Full-size runs are make targets in `flow/` (`make -C flow vu-baseline`,
`vu-noise`, `signoff-vu-baseline`), run outside CI; `make full` runs the
baseline.

## Status

Figures below come from commits b427bca (stock vector unit) and 886a758 (reduced end-to-end run) and the runs named with them.

| item | state |
|---|---|
| specification, review table | written; review rows say which are covered |
| vector unit RTL and smoke bench | 44,525 cells after synthesis, 45,345 standard cells placed; the bench passes on the reduced block |
| stock flow, start | the start (3_place.odb at 1400 ps) is recorded in `runs/vu-baseline` and frozen in `flow/vu.frozen.sha256` |
| baseline after routing | open: the routed stock run had not finished |
| noise allowance | open: no noise run finished |
| fault simulator | every collapsed fault of the full block's start in 12.5 minutes on 6 threads |
| baseline coverage profile | 72,715 of 232,092 collapsed faults undetected on the start's netlist (`runs/vu-baseline/coverage.md`) |
| chain bench, structural check | built; pass on hand-stitched reduced and full netlists |
| tool on small cases and the reduced block | insert, stitch, SCANDEF, change list and report run; `reorder -stage cts` ran on the reduced block |
| reduced block end to end | insert in 198 s, 15 TP-FFs, four chains of 398 to 399; undetected faults 13,359 to 9,583 (ratio 0.717, sampled); structural check and chain bench pass (`runs/vu-reduced-e2e`) |
| tool on the full vector unit | open: see the known issues |

| bar | state |
|---|---|
| undetected faults at most half of the stock block's | not measured at full size |
| zero shift-hold violations after routing | not measured |
| lockup latch at every clock change and losing edge change, lengths within one | checked on the reduced block in CI; not measured at full size |
| every chain shifts and captures in simulation of the routed netlist | not measured on a routed netlist |
| setup, hold and DRC within noise of the baseline, area at most +3% | not measured |
| tool run time under 30 minutes | not measured at full size |

## Known issues

1. The routed stock baseline of the vector unit was not finished, so its
   functional, shift and capture figures, DRC, routed area, the shift-hold
   violations of the stock chains and signoff are not recorded. Nor is it
   shown that 1400 ps closes after routing; the repair after the clock tree
   stood at -35 ps.
2. No noise run finished, so the standard deviations and the 2.33-sigma
   allowance are not measured. The placement-to-route setup margin and the
   shift-hold margin are not measured either, and the tool runs with defaults
   of 20 ps and 10 ps.
3. The baseline was made from the flow files of commit 8da717f. Later edits
   changed only what the flow does not read, but they change the run key, so
   `make vu-baseline` builds an equivalent run in a new folder.
4. The tool has not been taken through the flow at full size, so no bar of
   the requirements is measured on the vector unit. `check` runs on the full
   block in 2 minutes 19 seconds at a peak of 1.84 GB, after a crossing pass
   whose per-net lists grew with the path count (18 GB and a crash) was fixed.
   `insert` was still in selection after about 50 minutes on 4 threads, far
   over the 15 minutes that the step has; selection at full size is the next
   thing to speed up.
5. `replay` is not built; it stops with a 'not built' error.
6. `reorder -stage route` ran only on a small development block, where the
   router left 22 violations that were present before the edit. It has not
   run on a vector-unit database.
7. The reduced vector unit has 8,817 cells, not about 5,000, because about
   6,000 cells (the 32-bit element width set by the macro, the configuration
   crossing, the queue and counters) do not scale with its parameters.
8. CI's end-to-end run stops after the stock clock tree of the inserted
   reduced block: detailed routing of the reduced block took over 20 minutes
   on two threads, so routing, the routed chain bench and signoff's placement
   and equivalence checks are not in CI. CI takes longer than the twenty
   minutes aimed at.
9. The fault simulator runs faults that disturb the shift (SE pins and clock
   gate enables) through an explicit shift engine for at most 256 patterns,
   starting from an unknown state. On the reduced block 305 of 20,000 sampled
   faults stay undetected only because their unload stays unknown.
10. The tool's coverage estimate is about 1.7 times the undetected count that
    the fault simulator measures, since it ignores the faults of inserted logic
    and COP ignores reconvergent fan-out.
11. The stock stitching is a placement-ordered stand-in (`flow/scan_stitch.tcl`),
    because `execute_dft_plan` mixed rising and falling flops of one clock in a
    chain reported as falling and made one chain per clock.
12. The smoke bench does not compile under signoff's Verilator options, so
    signoff's bench, gatesim, coverage and mutants checks of both blocks are
    pending (`signoff/pending`).
13. ABC ran with no clock period in every synthesis, since the flow reads the
    period from the SDC text and the SDCs compute it.
14. The mutants planted in the flow's SDCs are caught only by the freeze
    check, which catches any change of a frozen file; a constraint mutant in
    a tool fixture is caught by the tool's tests.
15. The tool's TP-FFs are always RVT, its control and compactor gates have
    fixed sizes, and its legaliser ignores cell padding.
16. The change list has no anchors for TP-FF and lockup-latch lines.

## Packages

The project uses the tools installed on the machine (OpenROAD, Yosys,
Verilator, Icarus Verilog, signoff) and Debian's cmake, g++, make,
zlib1g-dev, python3, tcllib and time.
