#!/usr/bin/env bash
# test_start.sh PLACED_ODB: the test-control trees of a stock start, also on
# planted faults
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
scratch=$root/build/flow/test_start
mkdir -p "$scratch"
status=0
fail() { echo "FAIL $1: $2"; status=1; }
: "${FLOW_HOME:?FLOW_HOME is not set}"
start=${1:-}
if [ ! -f "$start" ]; then
  fail start.trees "no placed database '$start'"
  exit 1
fi
start=$(cd "$(dirname "$start")" && pwd)/$(basename "$start")
export START_ODB=$start START_SETTINGS=$root/tests/cases/tpi/vu_reduced.settings

# session NAME TCL [VAR=VALUE...]: one OpenROAD run, its log in the scratch folder
session() {
  local name=$1 script=$2
  shift 2
  env "$@" openroad -exit -no_init -no_splash "$here/$script" > "$scratch/$name.log" 2>&1
}

# test-control trees
session trees test_trees.tcl
grep -E '^(PASS|FAIL) ' "$scratch/trees.log" || true
grep -qE '^(PASS|FAIL) trees\.planted_one_scan_en_net' "$scratch/trees.log" ||
  fail trees "the tree checks stopped before the last one, see $scratch/trees.log"
! grep -q '^FAIL ' "$scratch/trees.log" || status=1

exit $status
