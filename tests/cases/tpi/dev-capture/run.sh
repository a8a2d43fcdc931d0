#!/bin/sh
# A 1-control point whose TP-FF path ends at a clock-gate enable on a late
# clock branch: insert mends its hold where the clocks are propagated at
# insertion, and reorder -stage cts where they are propagated only after the
# tree. Each result is timed from a session of its own, with and without the
# delay cells.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-capture
work=${TPI_CAPTURE_WORK:-$root/build/dev-capture}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM=$FLOW_HOME/platforms/asap7
platform=$PLATFORM
# TPI_HOME may point the runs at another copy of the tool
tpi=${TPI_HOME:-$root}/bin/hahndorf-tpi
mkdir -p "$work"
cd "$root" || exit 1
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; failed=1; }

check() {
  log=$work/check_$1.log
  ODB=$2 SDC=$3 PREFIX=$1 MARGIN_PS=$4 BYPASS=${5:-0} PROPAGATE=${6:-0} \
    timeout 300 openroad -exit -no_init -no_splash -threads 1 "$here/check_own_hold.tcl" > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|info: )' "$log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "$1" "exit status $status, see $log"
  fi
  return $status
}

settings() {
  sed -e "s#@PLATFORM@#$platform#g" -e "s#@WORK@#$work#g" -e "s#^set odb .*#set odb $2#" \
    -e "s#^set out_dir .*#set out_dir $3#" -e "s#^set sdc_\([a-z]*\) .*#set sdc_\1 $4/\1.sdc#" \
    "$here/capgate.settings" > "$1"
}

# placed start
if VERILOG=$here/capgate.v TOP=capgate ODB=$work/input.odb \
     timeout 300 openroad -exit -no_init -no_splash "$root/tests/tpi/place.tcl" > "$work/place.log" 2>&1 &&
   [ -f "$work/input.odb" ]; then
  pass capture_place
else
  fail capture_place "see $work/place.log"
  exit 1
fi

# constraints that propagate the clocks at insertion as well
mkdir -p "$work/propagated"
for mode in func shift capture; do
  sed 's/^if {\[info exists ::clock_tree_built\] && $::clock_tree_built} {$/if {1} {/' \
    "$here/$mode.sdc" > "$work/propagated/$mode.sdc"
  grep -q '^if {1} {$' "$work/propagated/$mode.sdc" || fail capture_propagated_sdc "$mode.sdc has no clock-tree condition"
done

# insert with propagated clocks
settings "$work/insert.settings" "$work/input.odb" "$work/insert" "$work/propagated"
if "$tpi" insert -settings "$work/insert.settings" > "$work/insert.log" 2>&1 &&
   [ -f "$work/insert/capgate.odb" ]; then
  pass capture_insert
else
  fail capture_insert "$(grep hahndorf-tpi: "$work/insert.log" | head -1)"
  exit 1
fi
if grep -q '^capture_delay	' "$work/insert/capgate.report"; then
  pass capture_insert_row
else
  fail capture_insert_row "no capture_delay row in $work/insert/capgate.report"
fi
check capture_insert "$work/insert/capgate.odb" "$work/propagated/capture.sdc" 0 || failed=1

# the same check on the result with its delay cells taken out must fail
if check capture_insert_bypassed "$work/insert/capgate.odb" "$work/propagated/capture.sdc" 0 1 > "$work/bypassed.out"; then
  fail capture_check_bypassed "the check passes on the result with its delay cells taken out"
elif grep -q '^FAIL capture_insert_bypassed_clean_fast' "$work/bypassed.out"; then
  pass capture_check_bypassed
else
  fail capture_check_bypassed "no fast-corner failure, see $work/check_capture_insert_bypassed.log"
fi

# insert with ideal clocks, then reorder after the tree
settings "$work/ideal.settings" "$work/input.odb" "$work/ideal" "$here"
if "$tpi" insert -settings "$work/ideal.settings" > "$work/ideal.log" 2>&1 &&
   [ -f "$work/ideal/capgate.odb" ]; then
  pass capture_insert_ideal
else
  fail capture_insert_ideal "$(grep hahndorf-tpi: "$work/ideal.log" | head -1)"
  exit 1
fi
settings "$work/cts.settings" "$work/ideal/capgate.odb" "$work/cts" "$here"
printf "set scandef %s\nset verilog %s\n" "$work/ideal/capgate.scandef" "$work/ideal/capgate.v" >> "$work/cts.settings"
if "$tpi" reorder -stage cts -settings "$work/cts.settings" > "$work/cts.log" 2>&1 &&
   [ -f "$work/cts/capgate.cts.odb" ]; then
  pass capture_reorder
else
  fail capture_reorder "$(grep hahndorf-tpi: "$work/cts.log" | head -1)"
  exit 1
fi
if grep -q '^capture_delay	' "$work/cts/capgate.cts.report"; then
  pass capture_reorder_row
else
  fail capture_reorder_row "no capture_delay row in $work/cts/capgate.cts.report"
fi
margin=$(sed -n 's/^hold_margin_ps\t//p' "$work/cts/capgate.cts.report")
check capture_reorder "$work/cts/capgate.cts.odb" "$here/capture.sdc" "${margin:-none}" 0 1 || failed=1

exit $failed
