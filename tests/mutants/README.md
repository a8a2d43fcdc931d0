# Mutation check

CI plants known faults in copies of the tool, the structural check and the constraints, and
fails unless the project's tests catch each one. `table.tsv` lists the faults. Each row gives
its file, the text of the line it changes (the anchor), the fault operator and the test script
expected to catch it, with the family of tests in that script after the colon.

`tests/mutants/run.sh [ID...]` copies the working tree under `build/mutants/`, plants one fault
per copy and runs the expected script there. A row passes when a test that passes on the clean
copy fails on the faulty one. A fault that cannot be planted (its anchor is missing or not
unique, or its operator no longer applies) fails, and so does a row whose script passes no test
on the clean copy. Each run costs one run of the named script, so a row with `tests/tpi/run.sh`
takes about two and a half minutes.

## Operators

| operator | fault |
|---|---|
| `negate_condition` | the condition of the first `if`, `elseif` or `while` is inverted |
| `swap_comparison` | the first comparison is swapped (`==` and `!=`, `<` and `>=`, `>` and `<=`, `eq` and `ne`) |
| `off_by_one` | the first integer literal is increased by one |
| `swap_latch` | DHL and DLL are exchanged |
| `swap_edge` | `rise` and `fall`, or `posedge` and `negedge`, are exchanged |
| `swap_and_or` | `&&` and `\|\|`, `and` and `or`, AND2 and OR2, NAND2 and NOR2 are exchanged |
| `swap_scan_pins` | SI and D are exchanged |
| `delete_line` | a balanced statement line is removed |
| `drop_case_analysis` | a `set_case_analysis` line of an SDC is removed |
| `scale_period` | a clock period is doubled |
| `flip_constant` | a case-analysis value or a `1'b` constant is inverted |

## Drawing

`tclsh tests/mutants/draw.tcl -seed S -count N -files GLOB...` picks N lines at random from the
tracked files that match, among lines that are unique in their file and that some operator
changes, and picks the operator at random among those that apply. The seed is part of each new
row's id (`s<seed>.<n>`), and a seed is never drawn twice. Rows are only appended.

The table is committed before it is run. A row leaves it only when its fault does not build or
the logic of its line is deleted. When the line is renamed, moved or rewritten, the anchor is
updated so that the same fault follows it. A fault shown to be equivalent stays listed, with
`equivalent` and the reason in its note, and another is drawn.
