#!/bin/sh
# Two observation sites whose fan-in cones meet at one XOR (seen_a and seen_b, both on stem)
# must not share a TP-FF. The fault simulator shows what sharing would lose: the same
# result with both taps joined into one XOR compactor leaves the stem's faults undetected.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-xortap
work=$root/build/dev-xortap
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
fsim=${FSIM:-$root/build/fsim/fsim}
# TPI_HOME may point the insert at another copy of the tool
tpi=${TPI_HOME:-$root}/bin/hahndorf-tpi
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

for tool in openroad tclsh python3 cmake; do
  command -v $tool > /dev/null || fail xortap_tools "$tool is not on PATH"
done
if [ ! -x "$fsim" ] && [ -z "${FSIM:-}" ]; then
  { cmake -S "$root/fsim" -B "$root/build/fsim" -DCMAKE_BUILD_TYPE=Release &&
    cmake --build "$root/build/fsim" -j3; } > "$work/fsim_build.log" 2>&1
fi
[ -x "$fsim" ] || fail xortap_fsim "no fault simulator at $fsim, see $work/fsim_build.log"

# placement and settings
rm -f "$work/input.odb"
if PLATFORM=$platform VERILOG=$here/xortap.v TOP=xortap ODB=$work/input.odb \
   timeout 300 openroad -exit -no_init -no_splash "$root/tests/tpi/place.tcl" > "$work/place.log" 2>&1 &&
   [ -f "$work/input.odb" ]; then
  pass xortap_place
else
  fail xortap_place "placement failed, see $work/place.log"
  finish
fi
slow=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* | tr '\n' ' ')
fast=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2*.lib* | grep -v 250407 | tr '\n' ' ')
cat > "$work/xortap.settings" <<SETTINGS
set design xortap
set odb $work/input.odb
set verilog $here/xortap.v
set lef {$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $root/tests/cases/tpi/single_clock.func.sdc
set sdc_shift $root/tests/cases/tpi/single_clock.shift.sdc
set sdc_capture $root/tests/cases/tpi/single_clock.capture.sdc
set out_dir $work/out
set chains 1
set scan_clock clk
set capture_order {clk}
set tpff_ratio 10
set threads 1
SETTINGS

# insert
rm -rf "$work/out"
if "$tpi" insert -settings "$work/xortap.settings" > "$work/insert.log" 2>&1 &&
   [ -f "$work/out/xortap.v" ] && [ -f "$work/out/xortap.report" ]; then
  pass xortap_insert
else
  fail xortap_insert "$(grep hahndorf-tpi: "$work/insert.log" | head -1)"
  finish
fi
gate=$work/out/xortap.v

# both sites observed, each through its own TP-FF
tpff_of() {
  awk -v site="$1" '/^== / {section = $2; next} section == "points" && $1 == site && $2 == "obs" {print $3}' "$work/out/xortap.report"
}
first=$(tpff_of seen_a)
second=$(tpff_of seen_b)
if [ -z "$first" ] || [ -z "$second" ]; then
  fail xortap_both_observed "the report observes seen_a through '${first:-nothing}' and seen_b through '${second:-nothing}'"
  finish
fi
pass xortap_both_observed
python3 "$here/taps.py" apart "$here/xortap.v" "$gate" xortap_apart | tee -a "$results"

# the same result with the two TP-FFs' taps joined, as a rule without the cone check would have it
if python3 "$here/taps.py" merge "$gate" "$first" "$second" "$work/shared.v" 2> "$work/merge.log"; then
  python3 "$here/taps.py" apart "$here/xortap.v" "$work/shared.v" xortap_apart_shared > "$work/apart_shared.log"
  if grep -q '^FAIL xortap_apart_shared' "$work/apart_shared.log"; then
    pass xortap_apart_flags_shared
  else
    fail xortap_apart_flags_shared "taps with meeting cones in one TP-FF not reported, see $work/apart_shared.log"
  fi
else
  fail xortap_merge "$(head -1 "$work/merge.log")"
  finish
fi

# every fault of both netlists
simulate() {
  rm -rf "$work/fsim_$1"
  "$fsim" -netlist "$2" -liberty $slow -top xortap -settings "$work/xortap.settings" \
    -unload_patterns 4 -threads 2 -out "$work/fsim_$1" > "$work/fsim_$1.log" 2>&1 &&
    [ -s "$work/fsim_$1/faults.tsv" ]
}
for name in split shared; do
  netlist=$gate
  [ $name = split ] || netlist=$work/shared.v
  if simulate $name "$netlist"; then
    pass xortap_fsim_$name
  else
    fail xortap_fsim_$name "$(grep 'fsim: error' "$work/fsim_$name.log" | head -1)"
    finish
  fi
done

# The stem's faults reach both taps in every pattern, so the joined compactor cancels them.
status_of() {
  awk -F'\t' -v stuck="$2" '$2 == "stem_mix" && $3 == "Y" && $4 == stuck {print $6}' "$work/fsim_$1/faults.tsv"
}
undetected() { awk '$1 == "undetected" {print $2}' "$work/fsim_$1/summary.txt"; }
problems=""
for stuck in 0 1; do
  split=$(status_of split $stuck)
  shared=$(status_of shared $stuck)
  echo "# xortap: stem_mix/Y stuck at $stuck, ${split:-absent} with the taps apart, ${shared:-absent} with them joined"
  [ "$split" = DT ] || problems="$problems stem_mix/Y stuck at $stuck is '${split:-absent}' with the taps apart;"
  [ "$shared" = UD ] || problems="$problems stem_mix/Y stuck at $stuck is '${shared:-absent}' with the taps joined;"
done
echo "# xortap: undetected faults $(undetected split) with the taps apart, $(undetected shared) with them joined"
if [ -z "$problems" ]; then
  pass xortap_masking
else
  fail xortap_masking "$problems"
fi

finish
