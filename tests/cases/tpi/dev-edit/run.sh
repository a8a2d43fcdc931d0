#!/bin/sh
# Places the development block, runs insert and reorder on it and checks the
# SCANDEF reader and the dont_touch check on bad inputs.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-edit
work=$root/build/tpiedit-test
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; failed=1; }

if python3 "$here/gen_fixture.py" --flops 12 --chains 4 --top edt "$work/edt.v" &&
   NETLIST=$work/edt.v TOP=edt ODB=$work/edt.odb NETLIST_OUT=$work/edt_placed.v UTIL=65 \
   openroad -exit -no_init -no_splash -threads 2 "$here/place.tcl" > "$work/place.log" 2>&1; then
  pass edit_place
else
  fail edit_place "placement failed, see $work/place.log"
  exit 1
fi

slow=$(ls "$platform"/lib/NLDM/*RVT_SS*.lib* | grep -v -e SRAM -e FAKE | tr '\n' ' ')
fast=$(ls "$platform"/lib/NLDM/*RVT_FF*.lib* | grep -v -e SRAM -e FAKE -e 250407 | tr '\n' ' ')
cat > "$work/edt.settings" <<SETTINGS
set design edt
set odb $work/edt.odb
set verilog $work/edt_placed.v
set lef {$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $here/func.sdc
set sdc_shift $here/shift.sdc
set sdc_capture $here/capture.sdc
set out_dir $work/out
set chains 4
set scan_clock core_clk
set capture_order {core_clk mem_clk cfg_clk}
set tpff_ratio 10
set threads 2
SETTINGS

rm -rf "$work/out"
if "$root/bin/hahndorf-tpi" insert -settings "$work/edt.settings" > "$work/insert.log" 2>&1 &&
   [ -f "$work/out/edt.scandef" ] && [ -f "$work/out/edt.changes" ]; then
  pass edit_insert
else
  fail edit_insert "$(grep hahndorf-tpi: "$work/insert.log" | head -1)"
fi

TPI_HOME=$root SETTINGS=$work/edt.settings openroad -exit -no_init -no_splash \
  "$here/selftest.tcl" > "$work/selftest.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/selftest.log"
if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$work/selftest.log"; then
  fail edit_selftest "exit status $status, see $work/selftest.log"
fi
[ $status -ne 0 ] && failed=1

sed -e "s|^set odb .*|set odb $work/out/edt.odb|" -e "s|^set verilog .*|set verilog $work/out/edt.v|" \
  "$work/edt.settings" > "$work/edt_cts.settings"
echo "set scandef $work/out/edt.scandef" >> "$work/edt_cts.settings"
if "$root/bin/hahndorf-tpi" reorder -stage cts -settings "$work/edt_cts.settings" > "$work/reorder.log" 2>&1 &&
   grep -q '^== edits ==' "$work/out/edt.cts.report"; then
  pass edit_reorder_cts
else
  fail edit_reorder_cts "$(grep hahndorf-tpi: "$work/reorder.log" | head -1)"
fi

# The setup guard of reorder's delay cells. A hold margin of 2 ns makes every
# SI pin short. With a setup margin above every pin's setup slack no delay
# cell may be added and every pin is listed as unmended for setup; with a
# margin 30 ps under the smallest slack so listed at an SI pin (no lockup
# latch lies between that pin and its launching flop), the first delay cell on
# that pin (an HB4, chosen by the deficit) leaves it below the margin and
# must be taken back, and the written netlist must not keep it.
edits() { awk -F'\t' '/^== edits ==/ {on = 1; next} /^==/ {on = 0} on && NF > 1' "$work/out/edt.cts.report"; }
if "$root/bin/hahndorf-tpi" reorder -stage cts -settings "$work/edt_cts.settings" \
     -set hold_margin_ps 2000 -set setup_margin_ps 100000 > "$work/reorder_guard1.log" 2>&1; then
  refused=$(edits | grep -c 'setup slack .* leaves no room')
  added=$(edits | grep -c '^delay')
  if [ "$refused" -gt 0 ] && [ "$added" -eq 0 ]; then
    pass reorder_setup_guard_refuses
  else
    fail reorder_setup_guard_refuses "$refused pins refused, $added delay cells added"
  fi
  room=$(edits | grep '/SI' | sed -n 's/.*setup slack \(-\{0,1\}[0-9.]*\) ps leaves no room.*/\1/p' | sort -g | head -1)
else
  fail reorder_setup_guard_refuses "$(grep hahndorf-tpi: "$work/reorder_guard1.log" | head -1)"
  room=""
fi
if [ -n "$room" ] && margin=$(awk -v r="$room" 'BEGIN {printf "%.1f", r - 30}') &&
   "$root/bin/hahndorf-tpi" reorder -stage cts -settings "$work/edt_cts.settings" \
     -set hold_margin_ps 2000 -set setup_margin_ps "$margin" > "$work/reorder_guard2.log" 2>&1; then
  taken=$(edits | awk -F'\t' '$1 == "taken_back" {print $3}' | cut -d' ' -f1)
  kept=0
  for cell in $taken; do
    grep -q "[^A-Za-z0-9_]$cell[^A-Za-z0-9_]" "$work/out/edt.cts.v" && kept=$((kept + 1))
  done
  if [ -n "$taken" ] && [ $kept -eq 0 ]; then
    pass reorder_setup_guard_takes_back
  else
    fail reorder_setup_guard_takes_back "$(echo $taken | wc -w) delay cells taken back, $kept of them still in the netlist (margin $margin ps)"
  fi
else
  fail reorder_setup_guard_takes_back "no setup slack listed or reorder stopped: $(grep hahndorf-tpi: "$work/reorder_guard2.log" 2>/dev/null | head -1)"
fi

exit $failed
