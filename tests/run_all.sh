#!/usr/bin/env bash
# runs each area's test script and counts its PASS and FAIL lines
set -u
cd "$(dirname "$0")/.."
mkdir -p build/test-logs
what=${1:-all}

unit_scripts="tests/fsim/run.sh tests/bench/run.sh tests/tpi/run.sh tests/cases/vu/run.sh flow/test_frozen.sh tests/doc/run.sh tests/mutants/run.sh"
e2e_scripts="tests/e2e/run.sh"
case $what in
  unit) scripts=$unit_scripts ;;
  e2e) scripts=$e2e_scripts ;;
  *) scripts="$unit_scripts $e2e_scripts" ;;
esac

passed=0
failed=0
for script in $scripts; do
  name=${script#tests/}
  name=${name%/run.sh}
  log=build/test-logs/${name//\//_}.log
  if [ ! -x "$script" ]; then
    echo "FAIL $name: $script is missing"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  "$script" >"$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$log" | sed "s/^/[$name] /"
  p=$(grep -cE '^PASS ' "$log")
  f=$(grep -cE '^FAIL ' "$log")
  if [ "$status" -ne 0 ] && [ "$f" -eq 0 ]; then
    echo "[$name] FAIL $name: exit status $status with no failed test named (see $log)"
    f=1
  fi
  if [ $((p + f)) -eq 0 ]; then
    echo "[$name] FAIL $name: ran no test (see $log)"
    f=1
  fi
  echo "[$name] $p pass, $f fail, $(( $(date +%s) - start )) s"
  passed=$((passed + p))
  failed=$((failed + f))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
