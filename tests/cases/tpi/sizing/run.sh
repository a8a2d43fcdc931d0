#!/bin/sh
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/sizing
cases=$root/tests/cases/tpi
work=$root/build/sizing
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM=$FLOW_HOME/platforms/asap7
# TPI_HOME may point the runs at another copy of the tool
tool=${TPI_HOME:-$root}/bin/hahndorf-tpi
rm -rf "$work"
mkdir -p "$work"
results=$work/results.txt
: > "$results"

pass() { echo "PASS $1" | tee -a "$results"; }
fail() { echo "FAIL $1: $2" | tee -a "$results"; }
openroad_run() { timeout 300 openroad -exit -no_init -no_splash -threads 1 "$@"; }

for command in openroad tclsh zcat; do
  if ! command -v $command > /dev/null; then
    fail sizing_tools "$command is not on PATH"
    exit 1
  fi
done

# fixtures
place() {
  name=$1 variant=$2 layout=$3 flavours=$4
  if tclsh "$here/fixture.tcl" $variant "$work/$name.v" &&
     VERILOG=$work/$name.v ODB=$work/$name.odb VERILOG_OUT=$work/${name}_placed.v LAYOUT=$layout FLAVOURS="$flavours" \
     openroad_run "$here/place.tcl" > "$work/place_$name.log" 2>&1 && [ -f "$work/$name.odb" ]; then
    pass sizing_place_$name
  else
    fail sizing_place_$name "placement failed, see $work/place_$name.log"
  fi
}
place spread spread spread R &
place ones ones compact R &
place ones_all ones compact "R L SL" &
wait

libraries() {
  for flavour in $2; do
    for group in SIMPLE INVBUF; do
      ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_$1_nldm_2*.lib.gz | grep -v 250407 | head -1
    done
    ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_$1_nldm_2*.lib
  done | tr '\n' ' '
}

# settings NAME FIXTURE FLAVOURS
settings() {
  lefs="$PLATFORM/lef/asap7_tech_1x_201209.lef"
  for flavour in $3; do lefs="$lefs $PLATFORM/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"; done
  cat > "$work/$1.settings" <<SETTINGS
set design sizing
set odb $work/$2.odb
set verilog $work/${2}_placed.v
set lef {$lefs}
set liberty_slow {$(libraries SS "$3")}
set liberty_fast {$(libraries FF "$3")}
set sdc_func $here/func.sdc
set sdc_shift $cases/two_clocks.shift.sdc
set sdc_capture $cases/two_clocks.capture.sdc
set out_dir $work/out_$1
set chains 4
set scan_clock clk_a
set capture_order {clk_a clk_b}
set tpff_ratio 240
set threads 1
SETTINGS
}

# insert NAME [KEY VALUE]...
insert() {
  name=$1
  shift
  overrides=""
  while [ $# -gt 1 ]; do
    overrides="$overrides -set $1 $2"
    shift 2
  done
  nice -n 5 "$tool" insert -settings "$work/$name.settings" $overrides > "$work/insert_$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ -f "$work/out_$name/sizing.odb" ] && [ -f "$work/out_$name/sizing.report" ]; then
    pass sizing_insert_$name
  else
    fail sizing_insert_$name "exit status $status: $(grep hahndorf-tpi: "$work/insert_$name.log" | head -1)"
  fi
}

# The spread fixture's c0 control gate drives sites about 50 um apart, so at
# a load_ratio of 0.9 its slew decides its drive. At 0.05 the compact
# fixture's TP-FF and one lockup latch are over their first drive. A 600 ps
# setup margin puts the slack of most of the tool's cells below twice the
# margin, so they must be LVT. The flavour_lef run gives the faster flavours
# in the settings alone, its database holding RVT masters only.
settings slew spread "R"
settings tight ones "R"
settings flavour ones_all "R L SL"
settings flavour_lef ones "R L SL"
settings order ones "R"
insert slew load_ratio 0.9 &
insert tight load_ratio 0.05 &
insert flavour setup_margin_ps 600 &
wait
insert flavour_lef setup_margin_ps 600 &
insert order &
wait

# A 60 ps hold margin and a 1 um bound make reorder swap a chain's tail,
# and the scan-out buffer follows it up from the bottom edge. The reorder
# judges at 0.03, tighter than the insert, at which BUFx2 carries that
# buffer's old wire but not its new one.
sed -e "s|^set odb .*|set odb $work/order_cts.odb|" -e "s|^set verilog .*|set verilog $work/order_cts.v|" \
  -e "s|^set out_dir .*|set out_dir $work/out_reorder|" "$work/order.settings" > "$work/reorder.settings"
echo "set scandef $work/out_order/sizing.scandef" >> "$work/reorder.settings"
if [ -f "$work/out_order/sizing.odb" ] &&
   ODB=$work/out_order/sizing.odb SDC=$here/func.sdc ODB_OUT=$work/order_cts.odb VERILOG_OUT=$work/order_cts.v \
     openroad_run "$here/cts.tcl" > "$work/cts.log" 2>&1 &&
   nice -n 5 "$tool" reorder -stage cts -settings "$work/reorder.settings" -set hold_margin_ps 60 \
     -set max_displacement_um 1 -set load_ratio 0.03 > "$work/reorder.log" 2>&1 &&
   [ -f "$work/out_reorder/sizing.cts.odb" ] && [ -f "$work/out_reorder/sizing.cts.report" ]; then
  pass sizing_reorder_cts
else
  fail sizing_reorder_cts "clock tree or reorder failed: $(cat "$work/cts.log" "$work/reorder.log" 2>/dev/null | grep -E 'hahndorf-tpi:|ERROR' | head -1)"
fi

# a checker's own lines, and a FAIL where it stopped before its last line
judge() {
  log=$1 status=$2 name=$3
  grep -E '^(PASS|FAIL|#) ' "$log" | tee -a "$results"
  if ! grep -q "^# .* checks done" "$log"; then
    fail "$name" "the checker stopped (exit status $status), see $log"
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "$name" "exit status $status with no check failed, see $log"
  fi
}

# checker PREFIX RUN ODB REPORT RATIO MARGIN DISPLACEMENT CASES [KEY=VALUE]...
checker() {
  prefix=$1 run=$2 odb=$3 report=$4 ratio=$5 margin=$6 displacement=$7 expect=$8
  shift 8
  (
    for setting in "$@"; do export "$setting"; done
    SETTINGS=$work/$run.settings INPUT_ODB=$(sed -n 's/^set odb //p' "$work/$run.settings") ODB=$odb REPORT=$report \
      RATIO=$ratio MARGIN_PS=$margin DISPLACEMENT_UM=$displacement PREFIX=$prefix CASES="$expect" \
      openroad_run "$here/check.tcl"
  ) > "$work/check_$prefix.log" 2>&1
}

# the checker of each run, by run name, on a database and report of that run
run_checker() {
  prefix=$1 run=$2 odb=$3 report=${4:-}
  case $run in
    slew) checker $prefix slew $odb ${report:-${out}_slew/sizing.report} 0.9 20 5 slew ;;
    tight) checker $prefix tight $odb ${report:-${out}_tight/sizing.report} 0.05 20 5 "tpff latch" ;;
    flavour) checker $prefix flavour $odb ${report:-${out}_flavour/sizing.report} 0.5 600 5 flavour ;;
    flavour_lef) checker $prefix flavour_lef $odb ${report:-${out}_flavour_lef/sizing.report} 0.5 600 5 flavour ;;
    order) checker $prefix order $odb ${report:-${out}_reorder/sizing.cts.report} 0.03 20 1 scan_out \
             PROPAGATE=1 BEFORE_ODB=$work/order_cts.odb ;;
  esac
}

check() {
  run=$1 odb=$2
  run_checker $run $run $odb
  judge "$work/check_$run.log" $? ${run}_checks
}

out=$work/out
check slew ${out}_slew/sizing.odb &
check tight ${out}_tight/sizing.odb &
check flavour ${out}_flavour/sizing.odb &
wait
check flavour_lef ${out}_flavour_lef/sizing.odb &
check order ${out}_reorder/sizing.cts.odb &
wait

# Each result altered as a tool without the rules would have left it: the
# named check must then fail.
flagged() {
  if grep -q "^FAIL $3:" "$2"; then
    pass "$1"
  elif grep -q "^PASS $3\$" "$2"; then
    fail "$1" "$3 passed on the altered result, see $2"
  else
    fail "$1" "$3 did not run on the altered result, see $2"
  fi
}

# altered NAME RUN EDIT CHECKS...
altered() {
  name=$1 run=$2 edit=$3
  shift 3
  odb=${out}_$run/sizing.odb
  [ $run = order ] && odb=${out}_reorder/sizing.cts.odb
  if ! ODB=$odb ODB_OUT=$work/bad_$name.odb EDIT=$edit BEFORE_ODB=$work/order_cts.odb \
       openroad_run "$here/alter.tcl" > "$work/alter_$name.log" 2>&1; then
    for check in "$@"; do fail sizing_check_flags_${name}_$check "the result could not be altered, see $work/alter_$name.log"; done
    return
  fi
  run_checker bad_$name $run $work/bad_$name.odb
  for check in "$@"; do flagged sizing_check_flags_${name}_$check "$work/check_bad_$name.log" bad_${name}_$check; done
}
altered slew_first slew first_drive within_rule control_gate_for_slew &
altered tight_first tight first_drive within_rule tpff_over_first_drive &
altered tight_unbuffered tight unbuffer within_rule latch_over_buffered &
wait
altered flavour_rvt flavour rvt flavour_for_slack faster_for_slack &
altered order_masters order masters_of within_rule scan_out_moved_and_sized &
wait

# reports altered: an overload row for a scan-out buffer within the rule,
# and the tight run without its isolate rows
if [ -f ${out}_slew/sizing.report ] && [ -f ${out}_tight/sizing.report ]; then
  awk '{ print } $0 == "== edits ==" { getline; print; print "overload\ttpi_scan_out_0\tload 1.00 fF above 0.50 fF" }' \
    ${out}_slew/sizing.report > "$work/stale.report"
  grep -v '^isolate	' ${out}_tight/sizing.report > "$work/unlisted.report"
  run_checker bad_stale slew ${out}_slew/sizing.odb "$work/stale.report" &
  run_checker bad_unlisted tight ${out}_tight/sizing.odb "$work/unlisted.report" &
  wait
  flagged sizing_check_flags_stale_overload_row "$work/check_bad_stale.log" bad_stale_overload_rows
  flagged sizing_check_flags_unlisted_latch_buffer "$work/check_bad_unlisted.log" bad_unlisted_latch_buffers
else
  fail sizing_check_flags_stale_overload_row "no slew or tight report to alter"
  fail sizing_check_flags_unlisted_latch_buffer "no slew or tight report to alter"
fi

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "# sizing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
