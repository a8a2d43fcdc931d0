#!/bin/sh
# Runs insert with one point a TP-FF in the initial solution on budgets of one and two TP-FFs,
# and checks the refill after sharing against the sharing rules traced from the netlists.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-refill
fixture=$root/tests/cases/tpi/dev-edit
work=$root/build/dev-refill
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"
results=$work/results.txt
: > "$results"

pass() { echo "PASS $1" | tee -a "$results"; }
fail() { echo "FAIL $1: $2" | tee -a "$results"; }
finish() {
  passed=$(grep -c '^PASS ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

for tool in openroad yosys tclsh python3; do
  command -v $tool > /dev/null || fail refill_tools "$tool is not on PATH"
done

# fixtures: 5 domains of 20 flops plus the synchroniser, 102 scan flops, two netlist seeds
for seed in 7 11; do
  if python3 "$fixture/gen_fixture.py" --flops 20 --chains 4 --seed $seed --top edt "$work/edt_$seed.v" &&
     NETLIST=$work/edt_$seed.v TOP=edt ODB=$work/edt_$seed.odb NETLIST_OUT=$work/edt_${seed}_placed.v UTIL=65 \
     openroad -exit -no_init -no_splash -threads 2 "$fixture/place.tcl" > "$work/place_$seed.log" 2>&1; then
    pass refill_place_$seed
  else
    fail refill_place_$seed "placement failed, see $work/place_$seed.log"
  fi
done

slow=$(ls "$platform"/lib/NLDM/*RVT_SS*.lib* | grep -v -e SRAM -e FAKE | tr '\n' ' ')
fast=$(ls "$platform"/lib/NLDM/*RVT_FF*.lib* | grep -v -e SRAM -e FAKE -e 250407 | tr '\n' ' ')
settings() {
  cat <<SETTINGS
set design edt
set odb $work/edt_$1.odb
set verilog $work/edt_$1_placed.v
set lef {$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $fixture/func.sdc
set sdc_shift $fixture/shift.sdc
set sdc_capture $fixture/capture.sdc
set out_dir $work/$2
set chains 4
set scan_clock core_clk
set capture_order {core_clk mem_clk cfg_clk}
set tpff_ratio $3
set points_per_tpff 1
set threads 2
SETTINGS
}

# budgets of two and one TP-FF; seed 11 on one TP-FF shares it among three observation points
for case in "two 7 51" "one 7 102" "two_s11 11 51" "one_s11 11 102"; do
  set -- $case
  name=$1
  settings $2 "out_$name" $3 > "$work/$name.settings"
  rm -rf "$work/out_$name" "$work/check_$name"
  if "$root/bin/hahndorf-tpi" insert -settings "$work/$name.settings" > "$work/insert_$name.log" 2>&1 &&
     [ -f "$work/out_$name/edt.v" ] && [ -f "$work/out_$name/edt.report" ]; then
    pass refill_insert_$name
  else
    fail refill_insert_$name "$(grep hahndorf-tpi: "$work/insert_$name.log" | head -1)"
  fi
  tclsh "$here/check_refill.tcl" -name $name -settings "$work/$name.settings" -gold "$work/edt_$2_placed.v" \
    -gate "$work/out_$name/edt.v" -report "$work/out_$name/edt.report" -work "$work/check_$name" \
    > "$work/check_$name.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|#) ' "$work/check_$name.log" | tee -a "$results"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$work/check_$name.log"; then
    fail refill_check_$name "exit status $status, see $work/check_$name.log"
  fi
done

# The control points of the second TP-FF are moved onto the first by rewiring its test-mode
# gate, which puts meeting fan-out cones into one TP-FF. The check must flag them.
gate=$work/out_two/edt.v
qn() { awk -v ff="$1" '$0 ~ " " ff " \\(" {on = 1} on && /\.QN\(/ {match($0, /\.QN\([^)]*\)/); print substr($0, RSTART + 4, RLENGTH - 5); exit}' "$gate"; }
if [ -f "$gate" ] && first=$(qn tpi_ff_0) && second=$(qn tpi_ff_1) && [ -n "$first" ] && [ -n "$second" ]; then
  awk -v from="$second" -v to="$first" \
    'previous ~ /\.A\(test_mode\)/ && $0 ~ "\\.B\\(" from "\\)" {sub("\\.B\\(" from "\\)", ".B(" to ")")} {print; previous = $0}' \
    "$gate" > "$work/merged.v"
  tclsh "$here/check_refill.tcl" -name merged -settings "$work/two.settings" -gold "$work/edt_7_placed.v" \
    -gate "$work/merged.v" -report "$work/out_two/edt.report" -work "$work/check_merged" > "$work/check_merged.log" 2>&1
  if cmp -s "$gate" "$work/merged.v"; then
    fail refill_check_flags_merged "the rewiring did not apply to $gate"
  elif grep -q '^FAIL refill_control_cones_merged' "$work/check_merged.log"; then
    pass refill_check_flags_merged
  else
    fail refill_check_flags_merged "meeting control cones in one TP-FF not reported, see $work/check_merged.log"
  fi
else
  fail refill_check_flags_merged "no TP-FFs tpi_ff_0 and tpi_ff_1 in $gate"
fi

# bad points_per_tpff: exit 2, one error line naming the key, output folder untouched
problem() {
  log=$1 status=$2
  lines=$(grep -c . "$log")
  if [ "$status" != 2 ]; then
    echo "exit status $status, 2 expected"
  elif [ "$lines" != 1 ]; then
    echo "$lines lines of output, one expected"
  elif ! grep -q '^hahndorf-tpi: error:.*points_per_tpff' "$log"; then
    echo "the line does not name points_per_tpff: $(head -1 "$log")"
  fi
}
judge() {
  reason=$(problem "$2" "$3")
  if [ -n "$reason" ]; then fail "$1" "$reason"; else pass "$1"; fi
}
sums() { tclsh "$root/tests/tpi/checks.tcl" sums -name sums -folder "$1"; }

rm -rf "$work/bad_zero"
"$root/bin/hahndorf-tpi" insert -settings "$work/two.settings" -set points_per_tpff 0 \
  -set out_dir "$work/bad_zero" > "$work/bad_zero.log" 2>&1
status=$?
if [ -e "$work/bad_zero" ]; then
  fail refill_bad_value_zero "output folder $work/bad_zero was created"
else
  judge refill_bad_value_zero "$work/bad_zero.log" $status
fi

for case in "negative -1" "fraction 2.5" "word many"; do
  set -- $case
  out=$work/bad_$1
  rm -rf "$out"
  mkdir -p "$out"
  echo "earlier database" > "$out/edt.odb"
  echo "== settings ==" > "$out/edt.report"
  sed -e "s|^set out_dir .*|set out_dir $out|" -e "s|^set points_per_tpff .*|set points_per_tpff $2|" \
    "$work/two.settings" > "$work/bad_$1.settings"
  before=$(sums "$out")
  "$root/bin/hahndorf-tpi" insert -settings "$work/bad_$1.settings" > "$work/bad_$1.log" 2>&1
  status=$?
  if [ "$(sums "$out")" != "$before" ]; then
    fail refill_bad_value_$1 "earlier files in $out were changed or joined by new ones"
  else
    judge refill_bad_value_$1 "$work/bad_$1.log" $status
  fi
done

# the same judgement on the good run must fail
if grep -q '^PASS refill_insert_two' "$results"; then
  if [ -n "$(problem "$work/insert_two.log" 0)" ]; then
    pass refill_bad_value_check_flags_good_run
  else
    fail refill_bad_value_check_flags_good_run "a run with exit status 0 was judged a bad-value stop"
  fi
else
  fail refill_bad_value_check_flags_good_run "no good insert to judge"
fi

finish
