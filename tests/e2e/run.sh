#!/usr/bin/env bash
# reduced vector unit end to end: stock start, insert, the stock clock tree on
# the result and reorder after it, fault simulation of both netlists, class
# lists of the start and the inserted netlist, chain bench and structural
# check on the reordered netlist
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
export NUM_CORES=${NUM_CORES:-$(nproc)}
export TMPDIR=${TMPDIR:-/tmp}
work=$root/build/e2e
mkdir -p "$work"
status=0
fail() { echo "FAIL $1: $2"; status=1; }
faults=${E2E_FAULTS:-20000}

# stock start
if flow/orfs.sh vu_reduced.mk e2e-stock --until place > "$work/stock.log" 2>&1; then
  echo "PASS e2e.stock_place"
else
  fail e2e.stock_place "stock flow to placement stopped, see $work/stock.log"
  exit 1
fi
stock_run=$root/build/flow/e2e-stock
start=$stock_run/results/asap7/vu_reduced/base/3_place.odb

write_netlist() {
  printf 'read_db %s\nwrite_verilog %s\n' "$1" "$2" > "$work/write.tcl"
  openroad -exit -no_init -no_splash "$work/write.tcl" > "$work/write.log" 2>&1 && [ -s "$2" ]
}
write_netlist "$start" "$work/stock.v" || { fail e2e.stock_netlist "no netlist from $start"; exit 1; }

# the shift SDC's D-pin exception, proved on the stock start
flow/test_shift_exception.sh "$start" || status=1

# test-control trees, capture clocks and early signoff of the stock start
flow/test_start.sh "$start" || status=1

# insert, stock clock tree, reorder
# Routing and the route-stage reorder stay out of CI: under load the reduced
# block's detailed routing took 25 minutes and the reorder's ECO route 52.
for stage in insert cts; do
  if flow/tpi_flow.sh vu_reduced.mk e2e-stock e2e-tpi --until $stage > "$work/tpi_$stage.log" 2>&1; then
    echo "PASS e2e.$stage"
  else
    fail e2e.$stage "stopped, see $work/tpi_$stage.log"
    exit 1
  fi
done
tool=$root/build/flow/tpi/e2e-tpi
echo "# e2e: insert took $(cat "$tool/insert.seconds") s, reorder $(cat "$tool/reorder_cts.seconds") s after the tree"
grep -A 6 '^== budget ==' "$tool/insert/vu_reduced.report" | sed 's/^/# /'
settings=$tool/insert.settings
cp "$tool/reorder_cts/vu_reduced.cts.v" "$work/tpi.v"

# scan_en settling at the SE pins of the result, TP-FFs included
flow/settle_timing.sh "$tool/reorder_cts/vu_reduced.cts.odb" --parasitics placement --out "$work/settle" \
  > "$work/settle.log" 2>&1
settle=$?
grep -E '^(slow|fast): SE pins' "$work/settle.log" | sed 's/^/# /'
if [ $settle -eq 0 ] && grep -q '^PASS settle_timing' "$work/settle.log"; then
  echo "PASS e2e.settle: $(grep -E '^PASS (slow|fast):' "$work/settle.log" | sed 's/^PASS //' | paste -sd ';' | sed 's/;/; /g')"
else
  fail e2e.settle "see $work/settle.log"
fi

# fault simulation of both netlists
liberty=$(tclsh <<EOF
set settings {}
set f [open $settings]
foreach line [split [read \$f] \n] {
  if {[regexp {^set liberty_slow (.*)$} \$line -> value]} { puts [join [lindex \$value 0] " "] }
}
EOF
)
fsim_run() {
  local name=$1 netlist=$2
  shift 2
  rm -rf "$work/fsim_$name"
  build/fsim/fsim -netlist "$netlist" -liberty $liberty -top vu_reduced -settings "$settings" \
    -fault_seed 1 -unload_patterns 4 -threads "$NUM_CORES" -out "$work/fsim_$name" "$@" \
    > "$work/fsim_$name.log" 2>&1
}
[ -x build/fsim/fsim ] || { cmake -S fsim -B build/fsim -DCMAKE_BUILD_TYPE=Release > "$work/cmake.log" 2>&1 \
  && cmake --build build/fsim -j "$NUM_CORES" >> "$work/cmake.log" 2>&1; }
for name in stock tpi; do
  if fsim_run $name "$work/$name.v" -faults "$faults"; then
    echo "PASS e2e.fsim_$name"
  else
    fail e2e.fsim_$name "$(grep 'fsim: error' "$work/fsim_$name.log" | head -1)"
  fi
done
if [ -s "$work/fsim_stock/summary.txt" ] && [ -s "$work/fsim_tpi/summary.txt" ]; then
  awk '
    FNR == 1 { run++ }
    $1 == "faults_total" { total[run] = $2 }
    $1 == "faults_simulated" { simulated[run] = $2 }
    $1 == "undetected" { undetected[run] = $2 }
    END {
      for (r = 1; r <= 2; r++) estimate[r] = undetected[r] / simulated[r] * total[r]
      printf "# e2e: undetected faults, stock %.0f, inserted %.0f (sampled, %d and %d simulated), ratio %.3f\n",
        estimate[1], estimate[2], simulated[1], simulated[2], estimate[2] / estimate[1]
    }' "$work/fsim_stock/summary.txt" "$work/fsim_tpi/summary.txt"
fi

# class lists of the start and of the inserted netlist
# check writes no class list, so the start's list comes from tpi::classes in a session of its own.
classes="python3 tests/cases/tpi/classes/check_classes.py"
cmp -s "$work/stock.v" "$tool/start.v" || fail e2e.classes_netlist "$tool/start.v differs from $work/stock.v"
SETTINGS=$settings CLASSES_OUT=$work/tool_start.classes TPI_HOME=$root \
  openroad -exit -no_init -no_splash tests/cases/tpi/classes/class_list.tcl > "$work/tool_start.log" 2>&1 ||
  fail e2e.classes_tool_start "no list, see $work/tool_start.log"
$classes agree e2e.classes_start "$work/tool_start.classes" "$work/fsim_stock/classes.tsv" || status=1
fsim_run insert "$tool/insert/vu_reduced.v" -faults 1 -patterns 1 ||
  fail e2e.fsim_insert "$(grep 'fsim: error' "$work/fsim_insert.log" | head -1)"
$classes agree e2e.classes_insert "$tool/insert/vu_reduced.classes" "$work/fsim_insert/classes.tsv" || status=1
$classes latch_clock e2e.classes_lockup_clock "$tool/insert/vu_reduced.classes" "$tool/insert/vu_reduced.v" || status=1
$classes identical e2e.classes_insert_identical "$tool/insert/vu_reduced.classes" "$work/fsim_insert/classes.tsv" || status=1
$classes counts e2e.classes_report_counts "$tool/insert/vu_reduced.report" "$tool/insert/vu_reduced.classes" || status=1
$classes resistant e2e.resistant_estimate "$tool/insert/vu_reduced.report" || status=1

# one held fault made blocked must break the agreement
awk -F'\t' 'BEGIN { OFS = "\t" } $4 == "held" && !done { $4 = "blocked"; done = 1 } { print }' \
  "$work/fsim_stock/classes.tsv" > "$work/classes_planted.tsv" 2> /dev/null
$classes agree e2e.planted "$work/tool_start.classes" "$work/classes_planted.tsv" > "$work/classes_planted.log" 2>&1
if grep -q '^FAIL e2e.planted: 0 faults in one list only, 1 structural' "$work/classes_planted.log"; then
  echo "PASS e2e.classes_planted"
else
  fail e2e.classes_planted "a changed class was not reported ($(head -c 200 "$work/classes_planted.log"))"
fi

# chains of the result
if tests/bench/structural_check.py --netlist "$work/tpi.v" --settings "$settings" > "$work/structure.log" 2>&1; then
  echo "PASS e2e.structure"
else
  fail e2e.structure "$(grep -m1 VIOLATION "$work/structure.log")"
fi
# a short run whose signature the RTL logic BIST must reproduce
fsim_run bench "$work/tpi.v" -faults 1 -patterns 8 || fail e2e.fsim_bench "$(grep 'fsim: error' "$work/fsim_bench.log" | head -1)"
tests/bench/chain_bench.sh "$work/tpi.v" "$settings" "$work/fsim_bench" --out "$work/bench" --name e2e.bench \
  --macro-model tests/cases/vu/sim/fakeram7_256x32.sv 2>&1 | grep -E '^(PASS|FAIL) ' || fail e2e.bench "chain bench printed no result"
[ "${PIPESTATUS[0]}" -eq 0 ] || status=1

exit $status
