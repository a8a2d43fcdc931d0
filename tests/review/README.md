# Directed review tests of hahndorf-tpi

`tests/review/run.sh` runs `insert` on two small placed fixtures and judges the results with
checks of its own, against the input netlist and with OpenSTA. It prints one `PASS name` or
`FAIL name: reason` line per test and exits non-zero when any test fails. It uses two cores and
takes about a minute. Scratch output goes to `build/review/`.

## Fixtures

`tests/cases/review/fixtures.tcl` writes the netlists, which `tests/tpi/place.tcl` places. Both
use one clock, two stock chains and the single-clock SDCs of the unit tests.

| fixture | registers | structure | dont_touch | `tpff_ratio` |
|---|---|---|---|---|
| `meet` | 58 | `m1` and `m2` are 16-input ANDs of scan flops, `eq = m1 & m2` is captured, and `m1` and `m2` each gate eight more captures | the AND4 leaves, so the points go on `m1` and `m2` | 25 (2 TP-FFs) |
| `cmp` | 60 | `eq` compares two 16-bit words, `hit0 = eq & valid & way` and `hit1 = eq & valid & ~way` each gate eight captures, and `hit1b = hit1 & ~wa0` has the support and fan-out of `hit1` | the comparator, so the points go behind it | 20 (3 TP-FFs) |

Without the dont_touch leaves the tool puts a 1-control point on an AND4 leaf of `m1` rather
than on `m1`, and without the dont_touch comparator it puts them on the XNOR outputs.

## Tests

| test | passes when |
|---|---|
| `points_meet` | the report lists 1-control points on both `m1` and `m2` |
| `share_*_budget` | the budget allows at least two TP-FFs |
| `share_*_meeting_pair` | some two control points have meeting fan-out cones, so the sharing rule is exercised |
| `share_*_control_cones` | no two control points of one TP-FF have fan-out cones that meet in the input netlist |
| `share_*_observe_cones` | no two observation points of one TP-FF have meeting fan-in cones, and no observed fan-in cone meets a control cone of the same TP-FF |
| `anchor_cmp_sites` | a point sits on `hit0` or `eq` |
| `anchor_*_values` | the site's value in the input netlist under every listed state equals the anchor's `values` |
| `anchor_*_states` | among the listed states one sets the site to 0 and one to 1 |
| `anchor_*_distinct` | anchors of sites with different roots differ |
| `anchor_*_unique` | no net of another root has the same support and fan-out and reproduces the values, or their complement, under every listed state |
| `anchor_*_support` | `support` and `fanout` equal the combinational fan-in registers and ports and the fan-out registers and ports of the site's root |
| `anchor_*_scanfree` | every register in `fanout` is reached through a functional pin, not only through SI or SE |
| `capture_paths_*` | in the capture SDC, at both corners, `find_timing_paths -path_delay min` finds a path from each TP-FF's CLK to the D pin of every flop in the fan-out cones of its control sites |
| `selftest_*` | each check fails on a doctored input: two meeting control points on one TP-FF, overlapping taps, a flipped value, no 1-state, two equal anchors, random states only on `hit1`, a wrong fan-out, a fan-out register outside the functional cone, and the functional SDC, in which `test_mode` 0 blocks every control gate |

## Decisions where the specification is silent

- Values are computed from the stored state of each support register, so a net driven by QN
  takes the complement, as the specification states for the support.
- An anchor's `values` are compared with the site net's own values. An inverted copy is not
  looked through in this comparison.
- A report row is matched to its change line by kind, TP-FF and cell instance, and taps without
  a cell of their own by support and fan-out.
- Cones run through combinational cells only and stop at every register pin and port.
- `anchor_*_scanfree` is not in the specification, which takes the fan-out "to registers". A
  register reached only through the stock chain's SI pin makes the anchor depend on the chain
  order of the netlist it was taken from, which every `insert` rebuilds.
