#!/bin/bash
# development smoke run of fsim: a hand netlist, a generated one checked against the explicit
# shift engine, and the input errors
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/fsim
work=$build/smoke
fsim=$build/fsim
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
  $lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  $lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz $lib/fakeram7_256x32.lib"
failed=0

pass() { echo "PASS $1"; }
failure() { echo "FAIL $1: $2"; failed=1; }

if ! { cmake -S "$root/fsim" -B "$build" -DCMAKE_BUILD_TYPE=Release >/dev/null && cmake --build "$build" -j6 >/dev/null; }; then
  failure build "cmake failed"
  exit 1
fi
pass build
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

run() {
  "$fsim" -liberty $libs -threads 4 "$@" >"$work/stdout" 2>"$work/stderr"
}

# bad input: exit 2, one error line, no summary
expect_error() {
  name=$1
  shift
  rm -rf "$work/$name"
  run "$@" -out "$work/$name"
  status=$?
  lines=$(wc -l <"$work/stderr")
  if [ $status -ne 2 ]; then
    failure "$name" "exit status $status, expected 2"
  elif [ "$lines" -ne 1 ] || ! grep -q '^fsim: error: ' "$work/stderr"; then
    failure "$name" "expected one 'fsim: error:' line, got: $(head -c 200 "$work/stderr")"
  elif [ -e "$work/$name/summary.txt" ]; then
    failure "$name" "summary.txt written on an input error"
  else
    pass "$name"
  fi
}

# tiny netlist with its SCANDEF
if run -netlist "$here/tiny.v" -top tiny -settings "$here/tiny.tcl" -scandef "$here/tiny.def" -patterns 64 \
  -unload_patterns 2 -cross_check 50 -out tiny; then
  if grep -q '^faults_total 36$' tiny/summary.txt && [ "$(wc -l <tiny/unload.txt)" -eq 2 ] &&
    [ "$(cut -f7 tiny/chains.tsv | tail -n +2 | tr -d '\n')" = "11" ]; then
    pass tiny
  else
    failure tiny "unexpected summary, unload or chains"
  fi
else
  failure tiny "exit status $?: $(head -c 300 "$work/stderr")"
fi

# generated netlist, pattern-parallel against explicit shift
python3 "$here/make_netlist.py" --flops 150 --gates 1500 --chains 3 --macros 1 --gated 3 --out gen
if run -netlist gen.v -top top -settings gen.tcl -patterns 512 -cross_check 150 -out gen; then
  pass cross_check
else
  failure cross_check "$(tail -5 "$work/stderr")"
fi

# mixed edges and lockup latches, every fault against the explicit shift
if run -netlist "$here/edges.v" -top edges -settings "$here/edges.tcl" -patterns 64 -cross_check 1000 -out edges; then
  if grep -q 'r2 feeds falling-edge flop f2 without a lockup latch' "$work/stderr"; then
    pass edges
  else
    failure edges "no warning for the lost-bit link r2 to f2"
  fi
else
  failure edges "$(tail -5 "$work/stderr")"
fi

# classes of faults around the test-mode gating of macro read data
"$fsim" -liberty $libs "$lib/fakeram7_64x21.lib" -netlist "$root/tests/cases/fsim/classes.v" -top classes \
  -settings "$root/tests/cases/fsim/classes.tcl" -patterns 64 -out classes >"$work/stdout" 2>"$work/stderr"
classes=$(awk -F'\t' '$2 ~ /^u_(tm|gate0|held)$/ && $6 == "UD" {printf "%s/%s/%s=%s ", $2, $3, $4, $5}' classes/faults.tsv)
if [ "$classes" = "u_held/Y/0=held u_held/B/1=blocked u_tm/Y/0=held u_tm/Y/1=macro u_gate0/Y/0=macro u_gate0/A/1=blocked u_gate0/B/1=macro " ]; then
  pass macro_classes
else
  failure macro_classes "got $classes"
fi

# sampling repeats exactly
run -netlist gen.v -top top -settings gen.tcl -patterns 256 -faults 500 -fault_seed 3 -out sample1
run -netlist gen.v -top top -settings gen.tcl -patterns 256 -faults 500 -fault_seed 3 -threads 2 -out sample2
if [ "$(tail -n +2 sample1/faults.tsv | wc -l)" -eq 500 ] && cmp -s sample1/faults.tsv sample2/faults.tsv; then
  pass sampling
else
  failure sampling "500 rows expected and equal results across thread counts"
fi

# input errors
python3 "$here/make_netlist.py" --flops 60 --gates 400 --chains 2 --macros 1 --ungated-macro --out ungated
expect_error unknown_value -netlist ungated.v -top top -settings ungated.tcl -patterns 256
sed 's/NAND2xp33_ASAP7_75t_R/NAND2xp99_ASAP7_75t_R/' "$here/tiny.v" >unknown_cell.v
expect_error unknown_cell -netlist unknown_cell.v -top tiny -settings "$here/tiny.tcl"
sed 's/\.SI(q0n)/.SI()/' "$here/tiny.v" >broken.v
expect_error broken_chain -netlist broken.v -top tiny -settings "$here/tiny.tcl"
sed 's/module tiny (/module tiny /' "$here/tiny.v" >syntax.v
expect_error syntax -netlist syntax.v -top tiny -settings "$here/tiny.tcl"
sed 's/SDFLx1_ASAP7_75t_R f1 /SDFHx1_ASAP7_75t_R f1 /' "$here/edges.v" >late.v
expect_error late_latch -netlist late.v -top edges -settings "$here/edges.tcl"
sed 's/r0 ( IN SI ) ( OUT QN ) r1/r1 ( IN SI ) ( OUT QN ) r0/' "$here/tiny.def" >swapped.def
expect_error scandef -netlist "$here/tiny.v" -top tiny -settings "$here/tiny.tcl" -scandef swapped.def

exit $failed
