#!/usr/bin/env bash
# test_start.sh PLACED_ODB: the test-control trees of a stock start, its
# capture SDC against the capture protocol, and signoff's early checks of
# the three SDCs on it, each check also on planted faults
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
  for name in trees capture early; do
    fail start.$name "no placed database '$start'"
  done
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

# the capture gap is two controller cycles, two thirds of the shift period
session shift test_capture.tcl START_SDC="$here/vu_shift.sdc"
gap=$(awk '$1 == "clock" {print $3}' "$scratch/shift.log" | sort -u)
if [ -z "$gap" ] || [ "$(wc -l <<<"$gap")" -ne 1 ]; then
  fail capture.shift_period "the shift SDC gives periods '$(tr '\n' ' ' <<<"$gap")', see $scratch/shift.log"
  gap=""
else
  gap=$(awk -v p="$gap" 'BEGIN {printf "%.3f", 2 * p / 3}')
fi

# capture_checks NAME SDC: the capture lines of one SDC
capture_checks() {
  session "$1" test_capture.tcl START_SDC="$2" CAPTURE_GAP_PS="$gap"
  grep -E '^(PASS|FAIL) capture\.' "$scratch/$1.log"
}
capture_names="capture.clocks capture.between_clocks capture.same_clock capture.scan_in_bound"
if [ -n "$gap" ]; then
  result=$(capture_checks capture "$here/vu_capture.sdc")
  echo "$result"
  for name in $capture_names; do
    grep -q "^[A-Z]* $name:" <<<"$result" || fail "$name" "no result, see $scratch/capture.log"
  done
  ! grep -q '^FAIL ' <<<"$result" || status=1

  # planted SDCs: the in-phase clocks of the earlier form, and hold cut
  # between two clocks and within one
  cp "$here/capture_clocks.tcl" "$scratch/"
  sed 's/^set capture_period \[capture_clocks .*\]$/foreach clock {core_clk mem_clk cfg_clk} {create_clock -name $clock -period $capture_gap [get_ports $clock]}\nset capture_period $capture_gap/' \
    "$here/vu_capture.sdc" > "$scratch/in_phase.sdc"
  { cat "$here/vu_capture.sdc"
    echo 'set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]'
    echo 'set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks mem_clk]'
  } > "$scratch/hold_cut.sdc"
  for plant in "in_phase capture.clocks capture.between_clocks" "hold_cut capture.between_clocks capture.same_clock"; do
    read -r sdc caught <<<"$plant"
    if cmp -s "$here/vu_capture.sdc" "$scratch/$sdc.sdc"; then
      fail "capture.planted_$sdc" "the planted SDC is unchanged"
      continue
    fi
    result=$(capture_checks "planted_$sdc" "$scratch/$sdc.sdc")
    missed=""
    for name in $caught; do
      grep -q "^FAIL $name:" <<<"$result" || missed="$missed $name"
    done
    if [ -n "$missed" ]; then
      fail "capture.planted_$sdc" "not caught by$missed, see $scratch/planted_$sdc.log"
    else
      echo "PASS capture.planted_$sdc: caught by $caught"
    fi
  done
fi

# signoff's early checks of the three SDCs
(cd "$root" && signoff run -j "${NUM_CORES:-3}" signoff/vu_reduced.toml --early "$start" --out "$scratch/early") \
  > "$scratch/early.log" 2>&1
early_status=$?
if ! grep -q '^SIGNOFF ' "$scratch/early.log"; then
  for name in sdc constrained exceptions; do
    fail early.$name "signoff printed no verdict (exit $early_status), see $scratch/early.log"
  done
else
  for name in sdc constrained exceptions; do
    line=$(grep -m1 -E "^[A-Z/]+ +$name " "$scratch/early.log")
    case $line in
      PASS*) echo "PASS early.$name: $(sed 's/^PASS *[a-z]* *//' <<<"$line")" ;;
      "") fail early.$name "no $name line in $scratch/early.log" ;;
      *) fail early.$name "$(sed 's/^[A-Z/]* *[a-z]* *//' <<<"$line"); $(grep -A 3 -E "^[A-Z/]+ +$name " "$scratch/early.log" |
           grep -m1 -E '^ *(fail|error) ' | sed 's/^ *//')" ;;
    esac
  done
fi
exit $status
