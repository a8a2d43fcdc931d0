# Stock flow

The stock flow takes the vector unit from RTL to GDS with OpenROAD-flow-scripts
on the asap7 platform. It is the reference that hahndorf-tpi is judged against:
its placed database (`3_place.odb`) is the start for the tool, and its routed
result is the baseline. Two configurations share every script: the full block
`vu` (`vu.mk`) and the reduced block `vu_reduced` (`vu_reduced.mk`) that CI
runs.

## Targets

Each target runs the flow in `build/flow/runs/KEY` and links
`build/flow/NAME` to that folder. KEY is a hash of the content of what the flow
reads: the configuration, `common.mk`, the hook scripts, the flow SDC, the RTL
files, the make variables given on the command line and, for a run started
from another run's floorplan, that run's key. A changed input gives
a new folder and a full run, and a stage that has finished in its folder is
never run again, whatever the file dates say. `orfs.sh --place`, `--cts` and
`--route` start a run from the end of that stage of another run, with a
database of the tool in place of its own, and the database's checksum joins
the key. `tpi_flow.sh` keys the tool's steps the same way, by the tool's
files, the settings template, the SDCs it names and the start, in
`build/flow/tpi/KEY`.

| target | result |
|---|---|
| `make vu-baseline` | full block at its core period; the start and the baseline |
| `make vu-reduced` | reduced block at its own period, to the end |
| `make vu-period PERIODS="..."` | full block at each period (`vu-period-P`) |
| `make vu-tpi` | the tool on the start, then the stock flow with `reorder` after the tree and after routing (`tpi_flow.sh`) |
| `make vu-noise DENSITIES="..."` | the baseline rerun from its own floorplan at each placement density (`vu-noise-D`) |
| `./resume.sh CONFIG NAME VAR=VALUE...` | the missing stages of `build/flow/NAME` in its own folder, after its driver stopped |
| `./test.sh` | the flow's own scripts (margins, noise table, hold loss by link, scan-enable settling) on known inputs and on bad ones, in CI |
| `./settle_timing.sh ODB` | the settling of `scan_en` at every SE pin, at both corners (Timing modes) |
| `./test_shift_exception.sh ODB` | the proof of the shift exception on a placed database, with planted faults; CI runs it on the reduced block's start |
| `./test_start.sh ODB` | on a placed database: the `scan_en` and `test_mode` trees, the capture clocks and hold checks against the capture protocol, and signoff's early sdc, constrained and exceptions checks, with planted faults; CI runs it on the reduced block's start |
| `make signoff-NAME` | signoff of `build/flow/NAME` into `build/signoff/NAME` |
| `make signoff-vu-reduced` | signoff of the reduced block |
| `make check-frozen` | compares the frozen block with `vu.frozen.sha256` |

`NUM_CORES` (default 8) sets the threads of each run. A full-size run needs
about 15 GB, so at most two run at once.

## Settings by stage

| stage | settings |
|---|---|
| libraries | `ASAP7_USE_VT` RVT LVT SLVT (RVT gives the flops and clock buffers), `CORNERS` slow and fast with the platform's WC and BC lists, the fakeram7_256x32 view in both |
| synthesis | slang front end, `CORNER` WC, empty `ADDER_MAP_FILE`, the default ABC script with `ABC_CLOCK_PERIOD_IN_PS` at the core period; `DONT_USE_CELLS` adds DFFHQx4 and DFFLQx4 of every flavour, which have no scan twin |
| floorplan | `CORE_UTILIZATION` 65 (50 for the reduced block), banks placed by `macro_place.tcl`, scan replacement in `POST_FLOORPLAN_TCL`, the kept cells' supply pins connected in `POST_PDN_TCL` (`pdn_post.tcl`, since `global_connect` skips dont_touch instances) |
| placement | `PLACE_DENSITY` 0.68 (0.60 reduced), stitching in `POST_GLOBAL_PLACE_SKIP_IO_TCL`, the test-control trees in `PRE_RESIZE_TCL` (`resize_pre.tcl`) |
| clock tree | banks taken off the tree (`cts_pre.tcl`) and hung on a register leaf after it (`cts_post.tcl`); `SKIP_CTS_REPAIR_TIMING` 1, and the repair runs in `cts_post.tcl` after the SDC is read again against the built tree |
| repair | `HOLD_SLACK_MARGIN` 20 ps, `SETUP_SLACK_MARGIN` 0, at both corners after the tree; the repair after global routing is skipped (`SKIP_INCREMENTAL_REPAIR` 1) |
| routing | the stock global route with `-allow_congestion`, and the flow's empty incremental route after it left out (`grt_pre.tcl`), and the detailed router's own end iteration |

`DONT_USE_CELLS` is given on make's command line by `orfs.sh`, because the
platform sets it after the design configuration is read.

The global placer raises a density below the uniform density of the cells over
the free core area to that value. On the full block the requested 0.68 became
0.78 in the first global placement and 0.75 in the second, so the noise runs
step the density from 0.79 upwards, where it takes effect.

The core period is 1500 ps on the full block (runs/vu-period) and 2000 ps on
the reduced block, whose datapath is as deep but whose run must stay short, so
its repair is kept light. `mem_clk` runs at twice the core period, and
`cfg_clk` is constrained at four times, the fastest that the block's handshake
allows.

## Register-file banks

The twelve fakeram7_256x32 banks are placed in two rows along the top and
bottom core edges, six to a row, each at the right end of an equal slot. Every pin of
the bank is on its left edge (M4), so the open part of each slot is the pin
channel, where the router escapes the pins and the hold repair places its
buffers. Where two rows would leave less than 20 um of core between them, all
banks go into the top row.

The banks are clocked by `mem_clk`. The tree builder would put them on a macro
tree of their own, clocked well ahead of the flops, so their clock pins are
disconnected before the tree is built. After it, each bank is connected to the
leaf net of the nearest rising-edge flop of its clock.

## Scan

Yosys maps every flop to DFFHQNx1 or DFFLQNx1. `scan_replace.tcl` rebuilds each
as SDFHx* or SDFLx* of the same drive and flavour, with the same instance name
and nets, and connects every SE pin to `scan_en`. OpenROAD's `scan_replace`
crashes on asap7, and `dbInst swapMaster` refuses a master with other pins. A
flop without a scan twin stops the run.

`scan_stitch.tcl` is the stock stitcher. It stands in for `execute_dft_plan`,
which was tried on a small three-clock block with a run-time Liberty copy that
added `test_cell` groups to SDFH and SDFL. Asked for four chains without clock
mixing, it made three, one for each clock, put the rising and falling flops of
a clock in one chain that it reported as falling, and added no lockup latch.

The stand-in groups the scan flops by clock and edge, traced from the clock pin
through buffers, inverters and clock gates to a port. Each group is put in
snake order over 10 um strips of the core and cut into contiguous chains. Chains
are shared out among the groups so that the longest chain is as short as it can
be, which leaves the chains of small groups short. Where there are fewer chains
than groups (the reduced block has four chains for six clocks and edges), a
clock's falling flops are put ahead of its rising ones in one group, an order
that loses no shift bit. Chain `i` runs from `scan_in[i]` to `scan_out[i]`, and
the RTL's tie cell on `scan_out[i]` is removed. A chain never ends on the first
stage of a synchroniser. Like the stock tool, the stand-in adds no lockup latch
and does not look at shift hold. The chains are written to
`reports/.../scan_chains.tsv`.

The stitching runs after the first global placement, so the final global
placement, and `3_place.odb`, already have the chains.

The functional, shift and capture SDCs hold `scan_en` and `test_mode` by
case analysis, and the stock repair leaves constant nets alone, so each
stayed one unbuffered net (`scan_en` on every SE pin, about 14 ns to
settle). In logic BIST `test_mode` is constant, but `scan_en` changes
before and after every capture, and its settling is timed in a mode of its
own (Timing modes). `resize_pre.tcl` lifts their case analysis for the
resize step alone and puts a BUFx4 after each port
(`insert_buffer`, since `buffer_ports` skips inputs under case analysis).
The step's own `repair_design` alone strung the `scan_en` buffers into a
chain, 19 in series on the full block, which missed the settling by 281.9 ps
at the slow corner. The hook therefore splits the SE pins into placement
clusters, halved along the longer side, and puts a buffer at the centre of
each cluster of at most 32 pins, then of each group of at most 10 buffers
above them, before the repair sizes and buffers the rest. On the full block
that is 256, 32 and 4 buffers below the port buffer.

## Timing modes

All SDCs are in ps and fF, name only ports and leaf pins, and take the core
period from `VU_CORE_PERIOD_PS` where it is set (the period runs) and from the
design name otherwise.

| mode | file | case values | clocks |
|---|---|---|---|
| functional | `vu_func.sdc` | `scan_en` 0, `test_mode` 0 | `core_clk` P, `mem_clk` 2P rising with it, `cfg_clk` 4P |
| shift | `vu_shift.sdc` | `scan_en` 1, `test_mode` 1 | all three at 4P, in phase |
| capture | `vu_capture.sdc` | `scan_en` 0, `test_mode` 1 | one pulse each in a period of 12P: `core_clk` at 0, `mem_clk` at 4P, `cfg_clk` at 8P, each high for 2P |
| scan-enable settling | `vu_settle.sdc` | `test_mode` 1, `rst_core`, `rst_mem` and `rst_cfg` 0, `scan_en` free | all three at 12P, in phase, each high for 4P/3 |

The flow reads `vu_func.sdc` as it is, so its repair works on functional
mode alone. With `scan_en` and `test_mode` free, an earlier baseline run had
its setup repair after the tree led by `scan_en` paths to SE pins (-403 ps),
and its hold repair met 5,581 failing SI endpoints, inserted 10,195 buffers
and stopped at the buffer limit (RSZ-0060) after 2 h 43 min. The stock chains'
shift hold is left to signoff's shift mode, where it is recorded. `cfg_clk` is
asynchronous to the other two clocks in functional mode. Its crossings carry a
maximum delay of one core period, with the clock latencies ignored, and no hold
check. The shift SDC removes hold from registers to the D pins of the scan flops,
which capture SI while `scan_en` is high. Their setup stays timed at the shift
period, so every path between clocks stays bounded, and ports keep their hold.
The capture SDC follows the capture protocol of logic BIST. The clocks pulse
once each, in the order of the tool's `capture_order`, after a last shift
edge at which all three pulse together (`capture_clocks.tcl`). The BIST
controller runs at a third of the shift period, 4P/3, and gives each pulse
two of its cycles, high for one, so the clocks are a gap of 8P/3 apart. A
path between two clocks is then timed for setup against the gap and has no
hold race, with no exception, while a path within one clock keeps its setup
and hold checks. Setup within a clock is timed over the whole capture period
of 8P, which is looser than the protocol's spacing from the last shift edge
(4P for `core_clk`, 20P/3 for `mem_clk`), and every such path is far shorter
than 4P. `tests/cases/capture` shows a race
between two clocks that the in-phase form reported and the protocol does not,
beside a same-clock path from a test flop whose hold miss stays.

The scan ports carry no functional data. In the functional and capture
SDCs `scan_in` has its hold check removed and a bound of one core period in
place of setup (signoff treats an input without a bound as an unbounded
crossing into the `mem_clk` and `cfg_clk` chain heads), and `scan_out` is a
false path. The shift SDC keeps both timed against `core_clk`.

Every mode has a 5% derate on cells and nets, 10% on the banks, which have
only a typical view, and a clock uncertainty of 20 ps for setup and 10 ps for
hold. Every port is driven by a BUFx4 and loaded with 4 fF. In the
functional, shift and capture modes every port is timed against the mean
clock arrival at the registers of its own domain (`at_mean_arrival`), with
35% of that clock's period outside the block and a minimum input delay of 5%.

The logic-BIST controller takes three of its cycles for a shift cycle, so a
controller cycle is 4P/3. `scan_en` falls with the last generator step, one
controller cycle before the first capture pulse, and rises one controller
cycle after the last clock of the capture falls. The settling mode times
that change at the SE pins. Its clocks are in phase and each is high for one
controller cycle, so every clock is judged both as the first and as the last
to pulse. `scan_en` has an input delay against the falling edge of every
clock (`at_mean_arrival`), with a maximum of 12P less two controller
cycles and a minimum of one controller cycle. Its fall must therefore reach
an SE pin one controller cycle before a rising edge (two before a falling
one), and its rise may not reach it within one controller cycle after a
falling edge (two after a rising one). No other port has a delay, because only the paths from
`scan_en` to SE pins are judged in this mode.

The settling mode is not a signoff mode. Signoff allows every input a
minimum delay of at most 5% of its clock's period (`input_pct`), and a
port entry can only tighten that, while the rise of `scan_en` one
controller cycle after a clock falls is a minimum delay of 11% of the
capture period. `settle_timing.sh` therefore runs OpenSTA in openroad
itself, one session for each corner (slow with the WC Liberty files, fast
with BC):

    ./settle_timing.sh ODB [--spef SLOW FAST | --parasitics global|placement] [--ideal] [--sdc FILE] [--out DIR]

The parasitics come from SPEF files (signoff writes them as
`build/signoff/NAME/parasitics/SS.spef` and `FF.spef`) or are estimated
from the global route stored in the database (the default) or from the
placement. Clocks are propagated unless `--ideal` is given for a database
before the tree. For each corner the script prints the SE pins of scan
flops (SDF*, TP-FFs included) and clock gates (ICG*) that `scan_en` reaches,
the worst setup and hold slack of the paths from `scan_en` to them with
their endpoints, and a `PASS` or `FAIL` line. It fails when an SE pin is not
reached or has no setup or no hold check from `scan_en`, when a slack is
negative, when a session stops and when a line of a session's result is not
read.

A false path or bound inside one clock needs a proof. The shift SDC's removal
of the D-pin hold checks rests on `prove_shift_exception.tcl`: the Liberty next
state of every SDFH and SDFL master ignores D when SE is 1, and every SE pin of
the placed block is driven by `scan_en` through buffers. `test_shift_exception.sh` shows it
failing on a database with one SE pin moved to `test_mode` and on a Liberty
copy whose next state takes D in shift.

## Margins

`endpoint_slack.tcl` writes the setup and hold slack of every endpoint at one
corner, from placement parasitics (with propagated clocks after the tree) or
from a SPEF. In shift mode it can move the case value of `scan_en` from the
port to the SE pins of the scan flops, because OpenSTA leaves the registers
behind a clock gate with SE at 1 untimed. `margins.tcl` compares two such
files and gives a percentile of the slack lost between them, rounded up to
5 ps. `margins.sh NAME` derives both margins of the specification's Margins
section from a finished run and its signoff extraction (`make vu-margins`).

## Frozen block

`vu.frozen.sha256` lists the RTL of the full block, its configuration, the
SDCs and the scan, bank and clock-tree scripts. `check_frozen.sh` fails if any
of them differs, and `test_frozen.sh` shows that it fails on a copy with one
file changed. `make freeze` rewrites the list and is only for a deliberate
change of the block.

## Known limits

- ABC reads its delay target from `ABC_CLOCK_PERIOD_IN_PS`, set to the core
  period in each configuration, because ORFS takes it from the SDC text and
  these SDCs compute the period.
- The repair after the clock tree repairs every failing endpoint
  (`TNS_END_PERCENT` 100) and ran for over 90 minutes on the full block on a
  loaded machine.
- On two threads of a loaded machine the reduced block took about 17 minutes to
  global routing, pin access alone 5.5 minutes, and detailed routing at least
  as long again, far above the eight minutes that CI allows it.
- Each bank is clocked from the leaf net of the nearest rising-edge flop of its
  clock; the skew between the banks and their flops was not measured.
- The flow's repair after global routing is skipped, because its
  incremental global route ran for over an hour without ending on the full
  block. A project hook that ran the same repair and then routed the whole
  block afresh (commits 3bc9774 to 9e5cd32) made the baseline weaker, not
  stronger: its fresh route detoured nets round congestion that the repair
  had made, three of four stock runs perturbed at placement overflowed
  after it, and no tool result converged through it (`runs/vu-baseline`,
  `runs/vu-noise`, `runs/vu-tpi`). It was removed, so the repair after the
  tree is the last one.
