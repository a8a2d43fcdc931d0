# hahndorf-tpi

hahndorf-tpi is a Tcl tool, run inside OpenROAD, that inserts logic-BIST
control and observation points off the critical paths of a placed ASAP7
block and restitches every flop into a fixed number of balanced scan chains
with lockup latches. It writes the edited database and netlist, a SCANDEF
that it reads back to reorder the chains after the clock tree and after
routing, a replayable change list and a report.

Its results are judged by a stuck-at fault simulator of the project's own
(`fsim/`), which models the block's logic BIST, by a chain bench and a
structural check on the final netlist, and by signoff.

## Layout

| folder | content |
|---|---|
| `bin/`, `tpi/` | the tool: command line and Tcl package |
| `fsim/` | the fault simulator (C++17, CMake) |
| `flow/` | the stock flow (OpenROAD-flow-scripts, asap7) for the test blocks |
| `signoff/` | signoff configurations, limits and open items |
| `tests/cases/vu/` | the vector unit test block, its reference model and smoke bench |
| `tests/cases/lbist/` | RTL of the logic-BIST pattern generator, compactor and controller |
| `tests/bench/` | chain bench and structural check |
| `tests/tpi/`, `tests/fsim/` | unit tests of the tool and of the fault simulator |
| `doc/` | specification and design review |
| `runs/` | records and figures of the runs that decided something |

## Testing

The test command is `make test`; `.ci/run` installs the packages it needs
and calls it. It runs every area's unit tests and the reduced vector unit
end to end, and ends with a line `N passed, N failed`.

Full-size runs are make targets run outside CI (see `flow/`).

## Status

The status table and the known issues are kept up to date with each landing.
