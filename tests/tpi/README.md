# Unit tests of hahndorf-tpi

The tests run the tool on small placed fixtures and judge its outputs with programs of their
own. `tests/tpi/run.sh` prints one `PASS name` or `FAIL name: reason` line per test and exits
non-zero when any test fails. It uses three cores (`TPI_TEST_JOBS`) and takes about three
minutes. Scratch output goes to `build/tpitests/`. `TPI_HOME` points the tool runs at another
copy of the tool, whose `bin/hahndorf-tpi` is then run in place of the checkout's own.

## Fixtures

The netlists are gate-level ASAP7 (RVT) with stock chains, SE on `scan_en`, and SDCs for the
functional, shift and capture modes. `tests/tpi/place.tcl` places each one into
`build/tpitests/<name>/input.odb`; a placement is reused while its netlist and script are
unchanged. `tests/cases/tpi/fixtures.tcl` writes the three larger netlists at run time.

| fixture | registers | purpose |
|---|---|---|
| `kinds` | 208, one clock | one site for each control-point kind, each gating 16 captures |
| `twoclk` | 40, both edges of `clk_a` and `clk_b`, 3 chains | lockup latches, SCANDEF, flush |
| `edges` | falling `clk_a`, rising `clk_b`, 2 chains | falling-to-rising crossing, latch at a rising head of another clock |
| `macro` | 21 and a fakeram7_256x32 | read data gated to zero in test mode, a wide AND seen only by the SRAM's chip enable |
| `syncdt` | 121, two clocks | a dont_touch net, a two-stage synchroniser whose second stage is cleared from the `clear` port, ordinary flops on the same clear, and a mode bit crossed by the single flop `mode_b` and gated by the `enable` port into a ring of 16 |
| `gated` | 10, one ICGx1 with SE on `scan_en` | shift timing of gated registers |
| `halfcycle` | 13, rising into falling | capture-order COP against the fault simulator |
| `noscan`, `tiny` | | bad inputs |

In `kinds` the trees in front of the inverter and buffer sites are dont_touch, so the only
useful point for them is the replaced inverter or buffer. The specification gives no way to
force a point kind, so this construction is the steering.

## Tests

The database written by `insert` is judged through `tests/tpi/dump.tcl`, which renders its
connectivity as Verilog, and the written netlist is compared with that dump net by net.

| test | what is run | passes when |
|---|---|---|
| `insert_*`, `outputs_*` | `insert` on each fixture | exit 0 and one database, netlist, SCANDEF, change list and report |
| `chain_rules_*` | chain trace from `scan_in[i]` | every scan flop in one chain, lengths within one, falling segments first, segments as contiguous slices, latch kind and clock at every clock change and at both ends, no net with two drivers |
| `scandef_match_*` | SCANDEF against the trace | DEF chains, segments, partitions, MAXBITS, START and STOP, ORDERED pairs |
| `scandef_readback_twoclk`, `scandef_given_gated` | `check` on the tool's own outputs, `insert` with the stock chains' SCANDEF | exit 0 |
| `check_step_gated` | `check` on a good input | exit 0 and the report is the only file written |
| `report_sections_*`, `report_chains_*` | report parser | every section with its header row, reason codes, slack rows, chain rows as traced |
| `changes_format_*` | change-list parser | first line, Tcl dicts, exactly the keys of each op (a site's `sinks`, a `tpff` line's `ports`, the `link` of `lockup` and `scan_out` lines among them) and anchors, one line per TP-FF, latch and scan-out buffer, cells as in the netlist, and each `scan_out` line with exactly `op`, `cells`, `chain` and `link`, naming the buffer on that chain's port |
| `scan_out_*` | written netlist, SCANDEF, the report's settings and edits, the cell boxes of the database and the loads that the timer estimates on it | a chain that ends on a flop drives its `scan_out` port through a buffer of the BUF row named `tpi_scan_out_<n>`, fed from the flop's QN net, which carries no port, and within 8 x `max_displacement_um` of the flop. The flop drives the port itself only where an `unbuffered` row names the port. A buffer is above BUFx2 only where the next smaller drive would carry its load above `load_ratio` of that drive's `max_capacitance`. A buffer over that limit at either corner must be a BUFx8 named by an `overload` row, and no `overload` row names a buffer within the limit. A tail latch drives the port from Q with no buffer, and no other `tpi_scan_out_<n>` cell exists |
| `scan_out_flags_*`, `scan_out_accepts_*`, `changes_flags_scan_out_*` | the same checks on altered `twoclk` outputs | each of these is reported: a netlist with the buffer taken out and the port put back on the flop, an `unbuffered` row for a buffered port, a thousand times the measured load with no `overload` row and below BUFx8, a BUFx8 on the measured load, an `overload` row for a buffer within the limit, boxes with the buffer 100 um away, and change lists whose `scan_out` line has a site, lacks its chain or is left out. The unbuffered netlist with an `unbuffered` row for its port, and a BUFx8 under the heavy load with an `overload` row, both pass |
| `budget_*` | TP-FF count | at most floor(flops / ratio), and the report states the figures |
| `netlist_matches_odb_*` | written netlist against the dump | same cells, masters and connectivity |
| `equiv_functional_*` | SAT proof in Yosys | every register, latch and clock-gate input equal to the original with `test_mode` and `scan_en` at 0, for every register state |
| `control_testmode_*`, `cp_kind_*` | SAT proofs per control point | with `test_mode` 1 one TP-FF value forces every original load of the site to the point's constant and the other value passes the original function, and each of the six kinds is proved once |
| `flush_*`, `flush_edge_pairs`, `bench_*` | Icarus flush, other clocks and then the scan clock a quarter period late, and the chain bench | every bit arrives after one stage per flop, inverted per stage, and the crossings fall/fall, fall/rise and rise/rise are all flushed |
| `observe_testmode_*` | SAT with the site cut, up to twelve observation points per fixture | for some register state in test mode the TP-FF's D follows the site |
| `unknown_blocked_macro` | SAT proof with a second test-mode copy that sees other SRAM outputs | no register, latch or clock-gate input of the original or the edited netlist depends on SRAM read data in test mode |
| `macro_inputs_macro` | report against the original netlist | the chip-enable AND is observed and no net that feeds only SRAM inputs is refused as CLOCK, SCAN, SYNC or MACRO |
| `untouched_syncdt` | original against edited | no point, replaced cell or tap on the dont_touch net or the synchroniser, no chain ending on its first stage |
| `untouched_fanin_syncdt` | original against edited, report | no control point, control gate or replaced cell on the logic between the synchroniser's stages or its combinational fan-in (the clear), and the report refuses control there as `SYNC` |
| `crossing_fanout_syncdt` | original against edited, report | `mode_b` captures from a `clk_a` flop alone and its logic reaches the D pins of several registers. No net of that logic or its fan-in (`enable`) is refused as `SYNC`, and the report has a control point there or a control refusal for another reason. Every control point there drives all functional loads of its site. `mode_b` keeps its master, D driver and loads, and its D and Q nets carry no point and are refused only as CLOCK, SCAN, TESTCTL or SYNC |
| `functional_test_paths_kinds` | `tpi::timing::site_slack` on the inserted database | functional setup through every control gate that `test_mode` drives has no path |
| `shift_endpoints_gated` | `tpi::timing::shift_hold_endpoints` with a 1 us margin | the SI pins of the gated registers are listed |
| `cop_halfcycle` | tool COP against 2,000 unloads of `fsim` | within 0.05 on the falling register's D net |
| `bad_input_*`, `settings_sandbox` | `insert` on each bad input of the specification | exit 2, one `hahndorf-tpi: error:` line naming the object, output folder unchanged, no command run from the settings |
| `selftest_*` | each check on known good and bad inputs in `tests/cases/tpi/selftest` | every good input passes and every bad one fails |
| `eco_*` | `tpi::reorder::eco_route` on a placed copy of `tiny` with a wire and a guide on every net, and the router, global router and filler placement replaced by procs that record their calls and stop through the logger as the router does (`tests/cases/tpi/dev-eco`) | a DRT-1231 stop on a pin (instance or `PIN/` port) of an untouched net removes that net's wire alone, adds a `reroute` row and routes again, up to four routes in all. A stop on an edited or rerouted net, on another message or on a pin of no net ends the run. With no edited net the router is not called. Guides stay, the router runs at most five iterations and the fillers are placed again. A block with no stored routing layers is refused, and a stored range is left as it is |

## Reduced vector unit

`tests/tpi/scale.sh` runs `insert` on the newest placed reduced vector unit under `build/flow/`
and applies the same checks to its result. It takes several minutes and is not part of CI.

## Decisions where the specification is silent

- Output files are found by extension in `out_dir` (`.odb`, `.v`, `.scandef` or `.def`, a name
  containing `changes`, a name containing `report`).
- Other output lines may accompany the error line of a bad input, but exactly one line starts
  with `hahndorf-tpi: error:` and no OpenSTA or OpenROAD error line is printed.
- The report has no text before its first section.
- MAXBITS counts flops, since a lockup latch adds no stage. FLOATING elements are compared as a
  set and ORDERED groups as runs of the traced order.
- A lockup latch before a chain's head may be listed in the first segment, ORDERED with the
  head flop and with `START PIN scan_in[i]`, or left out with `START latch Q`.
- A lockup latch where the clock does not change is a violation.
- The COP query uses `tpi::cop::probability NET`; while the tool has none, the test reads the
  model's per-net list after `tpi::cop::init`.
- A control point may be active on either value of its TP-FF's QN. The other value must pass
  the original function in test mode.
- In the ECO route a DRT-1231 line logged by a route that ends is not a stop.
- The distance from a scan-out buffer to its flop is the Manhattan gap between their cell boxes.
- A scan-out buffer's load is the net capacitance from `estimate_parasitics -placement` at each corner,
  and its limit is the `max_capacitance` of the Liberty files in the report's settings. A grown buffer
  may read up to 15% below the limit of the drive before it, because it was legalised again.
- A synchroniser's first stage keeps its master, its D net and its loads apart from one SI pin,
  and no chain ends on it, so `scan_out` never loads the stage that can go metastable.
