#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cases=$root/tests/cases/bench
scratch=$root/build/bench/selftest
cache=$root/build/bench/libcache
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$scratch"
export TMPDIR=${TMPDIR:-/tmp}
status=0

pass() { echo "PASS $1"; }
fail() {
  echo "FAIL $1: $2"
  status=1
}

# readers
python3 "$here/test_scanlib.py" || status=1

# structural check: clean, error, or the rules that must be reported
structure() {
  local case=$1 expect=$2 log=$scratch/structure_$1.log
  python3 "$here/structural_check.py" --netlist "$cases/$case.v" --settings "$cases/$case.settings" \
    --cache "$cache" >"$log" 2>&1
  local code=$?
  case $expect in
    clean)
      if [ $code = 0 ]; then pass "structure_$case"
      else fail "structure_$case" "exit $code: $(grep -m1 -E 'VIOLATION|error' "$log")"; fi ;;
    error)
      if [ $code = 2 ] && grep -q '^structural_check: error:' "$log"; then pass "structure_${case}_is_an_error"
      else fail "structure_${case}_is_an_error" "exit $code without an error line"; fi ;;
    *)
      local missing=""
      for rule in $expect; do
        grep -q "^VIOLATION $rule:" "$log" || missing="$missing $rule"
      done
      if [ $code = 1 ] && [ -z "$missing" ]; then pass "structure_detects_$case"
      else fail "structure_detects_$case" "exit $code, rules not reported:${missing:- none}"; fi ;;
  esac
}

structure good clean
structure edge_pairs clean
structure no_latch latch
structure rise_fall order
structure unbalanced balance
structure broken_si "broken unique"
structure wrong_latch latch
structure latch_clock latch
structure edge_rise_fall "order latch"
structure unknown_cell error

# bench runs; the lines of a run that is meant to fail stay in its log
bench() {
  local label=$1
  shift
  "$here/chain_bench.sh" "$@" --name "$label" >"$scratch/bench_$label.log" 2>&1
}

relay() {
  grep -E '^(PASS|FAIL) ' "$scratch/bench_$1.log" || fail "$1" "the bench printed no result (see $scratch/bench_$1.log)"
  grep -q '^FAIL ' "$scratch/bench_$1.log" && status=1
}

# expects a failed flush whose reason contains every given text
flush_fails() {
  local label=$1 texts=$2
  shift 2
  bench "$label" "$@" --no-rtl --no-structure
  local line text missing=""
  line=$(grep -m1 "^FAIL $label.flush:" "$scratch/bench_$label.log")
  IFS='|' read -ra wanted <<<"$texts"
  for text in "${wanted[@]}"; do
    [[ $line == *"$text"* ]] || missing="$missing '$text'"
  done
  if [ -n "$line" ] && [ -z "$missing" ]; then pass "flush_detects_$label"
  else fail "flush_detects_$label" "${line:-no failed flush} (missing:${missing:- none})"; fi
}

bench good "$cases/good.v" "$cases/good.settings" --out "$scratch/good"
relay good
bench edge_pairs_receiver_late "$cases/edge_pairs.v" "$cases/edge_pairs.settings" --shift-order clk_b --no-rtl \
  --no-structure --out "$scratch/edge_pairs"
relay edge_pairs_receiver_late
bench edge_pairs_receiver_early "$cases/edge_pairs.v" "$cases/edge_pairs.settings" --shift-order clk_a --no-rtl \
  --no-structure --out "$scratch/edge_pairs"
relay edge_pairs_receiver_early

lost="expected 4 cycles, bits arrive after 3 cycles (1 bit lost)"
flush_fails edge_rise_fall "chain 0: $lost|chain 1: $lost|chain 2: $lost" \
  "$cases/edge_rise_fall.v" "$cases/edge_rise_fall.settings" --shift-order clk_b --out "$scratch/edge_rise_fall"
flush_fails no_latch "chain 2: $lost" \
  "$cases/no_latch.v" "$cases/no_latch.settings" --shift-order core_clk --out "$scratch/no_latch"
flush_fails rise_fall "chain 1: expected 4 cycles inverted, bits arrive after 3 cycles inverted (1 bit lost)" \
  "$cases/rise_fall.v" "$cases/rise_fall.settings" --out "$scratch/rise_fall"
flush_fails wrong_latch "chain 1: expected 4 cycles inverted, bits arrive after 3 cycles inverted (1 bit lost)" \
  "$cases/wrong_latch.v" "$cases/wrong_latch.settings" --shift-order core_clk --out "$scratch/wrong_latch"
if [ -s "$scratch/good/trace.tsv" ]; then
  flush_fails broken_si "chain 0: expected 4 cycles, no delay matches" \
    "$cases/broken_si.v" "$cases/broken_si.settings" --chains "$scratch/good/trace.tsv" --out "$scratch/broken_si"
else
  fail flush_detects_broken_si "no trace of the good netlist to compare with"
fi

# a wrong expected signature must fail both comparisons
echo 00000000 >"$scratch/wrong_signature.txt"
if [ -x "$scratch/good/obj/bench" ]; then
  "$scratch/good/obj/bench" --config "$scratch/good/gen/bench.cfg" --summary "$scratch/good/summary.tsv" \
    --bist --signature "$scratch/wrong_signature.txt" >"$scratch/bench_wrong_signature.log" 2>&1
  if grep -q '^FAIL signature_model' "$scratch/bench_wrong_signature.log" &&
     grep -q '^FAIL signature_rtl' "$scratch/bench_wrong_signature.log"; then
    pass signature_detects_wrong_value
  else
    fail signature_detects_wrong_value "$(grep -m1 -E '^(PASS|FAIL)' "$scratch/bench_wrong_signature.log")"
  fi
else
  fail signature_detects_wrong_value "no bench binary for the good netlist"
fi

# logic-BIST RTL on its own
if verilator --lint-only -Wall "$root/tests/cases/lbist/lbist.sv" >"$scratch/lbist_lint.log" 2>&1 &&
   verilator --lint-only -Wall -GCHAINS=40 -GCLOCKS=1 -GLENGTH=1 -GPATTERNS=1 \
     "$root/tests/cases/lbist/lbist.sv" >>"$scratch/lbist_lint.log" 2>&1; then
  pass lbist_lint
else
  fail lbist_lint "$(grep -m1 -E '%(Warning|Error)' "$scratch/lbist_lint.log")"
fi
if yosys -p "read_slang $root/tests/cases/lbist/lbist.sv; synth -top lbist; check -assert; stat" \
     >"$scratch/lbist_synth.log" 2>&1 && grep -qE '^ +[0-9]+ +cells' "$scratch/lbist_synth.log"; then
  pass lbist_synth
else
  fail lbist_synth "$(grep -m1 -iE 'error' "$scratch/lbist_synth.log")"
fi

# against the fault simulator
fsim=${FSIM:-$root/build/fsim/fsim}
if [ ! -x "$fsim" ] && [ -z "${FSIM:-}" ] && [ -f "$root/fsim/CMakeLists.txt" ]; then
  { cmake -S "$root/fsim" -B "$root/build/fsim" -DCMAKE_BUILD_TYPE=Release &&
    cmake --build "$root/build/fsim" -j4; } >"$scratch/fsim_build.log" 2>&1
fi
if [ ! -x "$fsim" ]; then
  fail good.fsim "no fault simulator at $fsim"
  fail detects_capture_bug "no fault simulator at $fsim"
else
  liberty=()
  for pattern in 'asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib' 'asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib.gz' \
                 'asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz' 'asap7sc7p5t_AO_RVT_TT_nldm_*.lib.gz'; do
    liberty+=("$(ls $lib/$pattern | head -1)")
  done
  rm -rf "$scratch/fsim_good"
  if "$fsim" -netlist "$cases/good.v" -liberty "${liberty[@]}" -top chain_good -settings "$cases/good.settings" \
       -patterns 8 -unload_patterns 8 -faults all -threads 2 -out "$scratch/fsim_good" \
       >"$scratch/fsim_good.log" 2>&1; then
    bench good_fsim "$cases/good.v" "$cases/good.settings" "$scratch/fsim_good" --no-structure --no-flush \
      --out "$scratch/good"
    relay good_fsim
    bench capture_bug "$cases/capture_bug.v" "$cases/capture_bug.settings" "$scratch/fsim_good" --no-structure \
      --no-flush --out "$scratch/capture_bug"
    if grep -q '^FAIL capture_bug.unload:' "$scratch/bench_capture_bug.log" &&
       grep -q '^FAIL capture_bug.signature_rtl:' "$scratch/bench_capture_bug.log"; then
      pass detects_capture_bug
    else
      fail detects_capture_bug "$(grep -E '^(PASS|FAIL)' "$scratch/bench_capture_bug.log" | tr '\n' ' ')"
    fi
  else
    fail good.fsim "fault simulator failed: $(tail -1 "$scratch/fsim_good.log")"
    fail detects_capture_bug "fault simulator failed on the good netlist"
  fi
fi

exit $status
