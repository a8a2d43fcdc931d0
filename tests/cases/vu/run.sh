#!/bin/bash
# usage: run.sh [full]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mode=${1:-ci}
seed=${VU_SEED:-1}
jobs=${VU_JOBS:-3}
work=$root/build/rtl/run-$mode
rm -rf "$work"
mkdir -p "$work"
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; failed=1; }

rtl="vu_pkg.sv vu_lane.sv vu_reduce.sv vu_core.sv vu_mem.sv vu_cfg.sv vu.sv vu_reduced.sv"
models="$here/sim/fakeram7_256x32.sv $here/sim/asap7_cells.sv"

sources() {
  for file in $rtl; do echo "$1/$file"; done
}

lint() {
  verilator --lint-only -Wall --top-module "$2" "$here/lint.vlt" $(sources "$1") $models > "$3" 2>&1
}

build_bench() {
  verilator --binary --timing --timescale 1ns/1ps -j "$jobs" --output-split-cfuncs 0 --output-split 0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -DINTERNAL_PROBES $3 --top-module vu_tb -Mdir "$2" -o vu_tb \
    $(sources "$1") $models "$here/tb/vu_tb.sv" > "$2.log" 2>&1
}

# forwards the bench's own result lines under a prefix and checks that it ran to the end
run_bench() {
  local name=$1 binary=$2 log=$3 limit=$4 status
  timeout "$limit" "$binary" +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  sed -n "s/^\(PASS\|FAIL\) /\1 $name./p" "$log"
  if grep -q '^FAIL ' "$log"; then failed=1; fi
  verdict=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    fail "$name.bench" "exit status $status, last line '$verdict', see $log"
  else
    pass "$name.bench"
  fi
}

if ! command -v verilator > /dev/null; then
  fail vu.tools "verilator not found"
  exit 1
fi

if [ "$mode" = full ]; then
  if build_bench "$here/rtl" "$work/bench_full" ""; then
    run_bench vu "$work/bench_full/vu_tb" "$work/bench_full.out" 1800
  else
    fail vu.bench_build "see $work/bench_full.log"
  fi
  exit $failed
fi

# reduced bench and a copy with a planted bypass bug, built side by side
mkdir -p "$work/planted"
cp "$here"/rtl/*.sv "$work/planted/"
sed -i 's/ \&\& wb_lmask\[e\]\[l\]) begin/) begin/' "$work/planted/vu_core.sv"
build_bench "$here/rtl" "$work/bench" -DREDUCED &
good_build=$!
planted_applied=1
if cmp -s "$here/rtl/vu_core.sv" "$work/planted/vu_core.sv"; then
  planted_applied=0
else
  build_bench "$work/planted" "$work/bench_planted" -DREDUCED &
  planted_build=$!
fi

for top in vu vu_reduced; do
  if lint "$here/rtl" $top "$work/lint_$top.log"; then
    pass "$top.lint"
  else
    fail "$top.lint" "see $work/lint_$top.log"
  fi
done

# the lint check must reject a copy with a dangling signal
mkdir -p "$work/lint_bad"
cp "$here"/rtl/*.sv "$work/lint_bad/"
sed -i 's/^  logic respond, response_clock, port_response;/&\n  logic dangling;/' "$work/lint_bad/vu_mem.sv"
if cmp -s "$here/rtl/vu_mem.sv" "$work/lint_bad/vu_mem.sv"; then
  fail vu.lint_rejects_bad_input "the dangling signal could not be planted"
elif lint "$work/lint_bad" vu "$work/lint_bad.log"; then
  fail vu.lint_rejects_bad_input "lint passed a dangling signal"
else
  pass vu.lint_rejects_bad_input
fi

if wait $good_build; then
  run_bench vu_reduced "$work/bench/vu_tb" "$work/bench.out" 120
else
  fail vu_reduced.bench_build "see $work/bench.log"
fi

# the bench must report the bypass that ignores lane masks
if [ $planted_applied -eq 0 ]; then
  fail vu_reduced.planted_bypass_bug "the bug could not be planted"
elif ! wait $planted_build; then
  fail vu_reduced.planted_bypass_bug "build failed, see $work/bench_planted.log"
else
  timeout 120 "$work/bench_planted/vu_tb" +verilator+seed+"$seed" > "$work/bench_planted.out" 2>&1
  if grep -q '^FAIL ' "$work/bench_planted.out"; then
    pass vu_reduced.planted_bypass_bug
  elif grep -q '^PASS ' "$work/bench_planted.out"; then
    fail vu_reduced.planted_bypass_bug "the bench passed a design with the bug"
  else
    fail vu_reduced.planted_bypass_bug "the bench did not run, see $work/bench_planted.out"
  fi
fi

exit $failed
