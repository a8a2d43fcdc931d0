#!/usr/bin/env bash
# runs each area's test script and counts its PASS and FAIL lines
set -u
cd "$(dirname "$0")/.."
mkdir -p build/test-logs
what=${1:-all}

unit_scripts="tests/fsim/run.sh tests/bench/run.sh tests/tpi/run.sh tests/review/run.sh tests/cases/tpi/dev/run.sh tests/cases/tpi/dev-edit/run.sh tests/cases/tpi/dev-order/run.sh tests/cases/tpi/dev-refill/run.sh tests/cases/tpi/dev-capture/run.sh tests/cases/tpi/capture-hold/run.sh tests/cases/tpi/dev-trees/run.sh tests/cases/tpi/sizing/run.sh tests/cases/tpi/tree-loads/run.sh tests/cases/tpi/classes/run.sh tests/cases/tpi/dev-xortap/run.sh tests/cases/tpi/dev-route/run.sh tests/cases/vu/run.sh tests/cases/capture/run.sh flow/test_frozen.sh flow/test.sh tests/doc/run.sh tests/mutants/run.sh"
e2e_scripts="tests/e2e/run.sh"
[ -z "${TEST_SCRIPTS:-}" ] || what=custom
case $what in
  custom) scripts=$TEST_SCRIPTS ;;
  unit) scripts=$unit_scripts ;;
  e2e) scripts=$e2e_scripts ;;
  *) scripts="$unit_scripts $e2e_scripts" ;;
esac

passed=0
failed=0
misses=0

log_of() {
  local name=${1#tests/}
  name=${name%/run.sh}
  name=${name%.sh}
  name=${name#flow/}
  echo "build/test-logs/${name//\//_}.log"
}

# counts one finished script's lines: name, log, exit status, seconds
count() {
  local name=$1 log=$2 status=$3 seconds=$4
  # a listed miss stays in the run and is counted apart; a listed miss that passes is reported
  : > "$log.counted"
  while read -r verdict test rest; do
    test=${test%:}
    known=$(awk -F'\t' -v t="$test" '$1 == t {print $2}' tests/known_misses.tsv)
    if [ "$verdict" = FAIL ] && [ -n "$known" ]; then
      echo "[$name] MISS $test: $rest (listed: $known)"
      echo MISS >> "$log.counted"
    elif [ "$verdict" = PASS ] && [ -n "$known" ]; then
      echo "[$name] PASS $test (listed as a miss, now passes)"
      echo PASS >> "$log.counted"
    else
      echo "[$name] $verdict $test${rest:+ $rest}"
      echo "$verdict" >> "$log.counted"
    fi
  done < <(grep -E '^(PASS|FAIL) ' "$log")
  local p f m
  p=$(grep -c '^PASS' "$log.counted")
  f=$(grep -c '^FAIL' "$log.counted")
  m=$(grep -c '^MISS' "$log.counted")
  misses=$((misses + m))
  if [ "$status" -ne 0 ] && [ "$f" -eq 0 ] && [ "$m" -eq 0 ]; then
    echo "[$name] FAIL $name: exit status $status with no failed test named (see $log)"
    f=1
  fi
  if [ $((p + f + m)) -eq 0 ]; then
    echo "[$name] FAIL $name: ran no test (see $log)"
    f=1
  fi
  echo "[$name] $p pass, $f fail, $seconds s"
  passed=$((passed + p))
  failed=$((failed + f))
}

# The end-to-end run is mostly the flow's own threads, so it runs beside
# the unit scripts, and is counted after them.
background=""
if [ "$what" = all ]; then
  background=$e2e_scripts
  scripts=$unit_scripts
  for script in $background; do
    [ -x "$script" ] || continue
    rm -f "$(log_of "$script").status"
    (
      start=$(date +%s)
      "$script" > "$(log_of "$script")" 2>&1
      echo "$? $(( $(date +%s) - start ))" > "$(log_of "$script").status"
    ) &
  done
fi

for script in $scripts $background; do
  name=${script#tests/}
  name=${name%/run.sh}
  name=${name%.sh}
  name=${name#flow/}
  log=$(log_of "$script")
  if [ ! -x "$script" ]; then
    echo "FAIL $name: $script is missing"
    failed=$((failed + 1))
    continue
  fi
  case " $background " in
    *" $script "*)
      wait
      if [ -s "$log.status" ]; then
        read -r status seconds < "$log.status"
      else
        status=1
        seconds=0
      fi
      ;;
    *)
      start=$(date +%s)
      "$script" >"$log" 2>&1
      status=$?
      seconds=$(( $(date +%s) - start ))
      ;;
  esac
  count "$name" "$log" "$status" "$seconds"
done

echo "listed misses: $misses (tests/known_misses.tsv)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
