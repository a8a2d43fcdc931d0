#!/bin/sh
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-eco
work=$root/build/dev-eco
export PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work/tmp"
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; failed=1; }

if ! command -v openroad > /dev/null; then
  fail eco_tools "openroad is not on PATH"
  exit 1
fi

rm -f "$work/tiny.odb"
if VERILOG=$root/tests/cases/tpi/tiny.v TOP=tiny ODB=$work/tiny.odb \
   openroad -exit -no_init -no_splash -threads 1 "$root/tests/tpi/place.tcl" > "$work/place.log" 2>&1 &&
   [ -f "$work/tiny.odb" ]; then
  pass eco_place
else
  fail eco_place "placement failed, see $work/place.log"
  exit 1
fi

# No small routed case makes the detailed router stop on DRT-1231, so the
# checks replace it, the global router and filler placement with procs that
# record their calls. TPI_HOME may point them at another copy of the tool.
TPI_HOME=${TPI_HOME:-$root} ODB=$work/tiny.odb TMPDIR=$work/tmp \
  openroad -exit -no_init -no_splash -threads 1 "$here/check_eco.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log"
if ! grep -q '^# eco checks done' "$work/check.log"; then
  fail eco_checks "the checks stopped before the last one (exit status $status), see $work/check.log"
elif [ $status -ne 0 ] && ! grep -q '^FAIL ' "$work/check.log"; then
  fail eco_checks "exit status $status, see $work/check.log"
fi
[ $status -ne 0 ] && failed=1

exit $failed
