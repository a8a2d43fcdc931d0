#!/usr/bin/env bash
# directed tests of test-point sharing, change-list anchors and capture timing, one PASS or FAIL line per test
set -u
cd "$(dirname "$0")/../.."
export PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/review
cases=tests/cases/review
here=tests/review
mkdir -p $work/gen
results=$work/results.txt
: > $results

say() { echo "$1" | tee -a $results; }
pass() { say "PASS $1"; }
fail() { say "FAIL $1: $2"; }
show() { grep -E '^(PASS|FAIL) ' "$1" | tee -a $results; }

for tool in openroad yosys tclsh; do
  command -v $tool >/dev/null || fail tools "$tool is not on PATH"
done

# fixtures; the AND4 leaves in meet and the comparator in cmp are dont_touch, so the points go
# on m1 and m2, and on hit0, hit1 and way_n
declare -A keep
keep[meet]="ma_and0 ma_and1 ma_and2 ma_and3 mb_and0 mb_and1 mb_and2 mb_and3"
keep[cmp]="cmp_and0 cmp_and1 cmp_and2 cmp_and3 cmp_root $(printf 'bit%d ' $(seq 0 15))"

place() {
  local name=$1 dir=$work/$1
  mkdir -p $dir
  tclsh $cases/fixtures.tcl $name $work/gen/$name.v.new && mv $work/gen/$name.v.new $work/gen/$name.v || return 1
  sed "s#@PLATFORM@#$PLATFORM#g" $cases/$name.settings > $dir/settings.tcl
  local stamp
  stamp="$(cat $work/gen/$name.v tests/tpi/place.tcl | md5sum | cut -c1-32) ${keep[$name]}"
  if [ -f $dir/input.odb ] && [ "$(cat $dir/place.stamp 2>/dev/null)" = "$stamp" ]; then
    return 0
  fi
  rm -f $dir/input.odb $dir/place.stamp
  VERILOG=$work/gen/$name.v TOP=$name ODB=$dir/input.odb DONT_TOUCH_CELLS="${keep[$name]}" \
    timeout 300 openroad -exit -no_init -no_splash tests/tpi/place.tcl > $dir/place.log 2>&1 || return 1
  [ -f $dir/input.odb ] && echo "$stamp" > $dir/place.stamp
}

insert() {
  local name=$1 dir=$work/$1
  rm -rf $dir/out
  timeout 600 bin/hahndorf-tpi insert -settings $dir/settings.tcl > $dir/insert.log 2>&1
  echo $? > $dir/insert.status
}

for name in meet cmp; do
  ( if place $name; then insert $name; else echo placement > $work/$name/insert.status; fi ) &
done
wait

ready=""
for name in meet cmp; do
  status=$(cat $work/$name/insert.status 2>/dev/null || echo none)
  if [ "$status" = placement ]; then
    fail place_$name "placement failed, see $work/$name/place.log"
    fail insert_$name "no placed input"
  elif [ "$status" = 0 ] && [ -f $work/$name/out/$name.report ] && [ -f $work/$name/out/$name.changes ] && [ -f $work/$name/out/$name.odb ]; then
    pass place_$name
    pass insert_$name
    ready="$ready $name"
  else
    pass place_$name
    fail insert_$name "exit status $status or an output missing, see $work/$name/insert.log"
  fi
done

# sharing of TP-FFs by points whose cones meet
if [[ " $ready " == *" meet "* ]]; then
  tclsh $here/checks.tcl points points_meet $work/meet/out/meet.report m1 c1 m2 c1 > $work/points_meet.out 2>&1
  show $work/points_meet.out || fail points_meet "check printed no result"
else
  fail points_meet "no tool result"
fi
for name in meet cmp; do
  if [[ " $ready " == *" $name "* ]]; then
    tclsh $here/checks.tcl share share_$name $work/$name/out/$name.report $work/gen/$name.v $name $work > $work/share_$name.out 2>&1
    show $work/share_$name.out || fail share_$name "check printed no result"
  else
    fail share_$name "no tool result"
  fi
done

# anchors against the input netlist
for name in meet cmp; do
  sites=$([ $name = cmp ] && echo "hit0 eq" || true)
  if [[ " $ready " == *" $name "* ]]; then
    tclsh $here/checks.tcl anchors anchor_$name $work/$name/out/$name.report $work/$name/out/$name.changes \
      $work/gen/$name.v $name $work $sites > $work/anchor_$name.out 2>&1
    show $work/anchor_$name.out || fail anchor_$name "check printed no result"
  else
    fail anchor_$name "no tool result"
  fi
done

# capture-mode hold from each TP-FF to every flop of its control cones, at both corners
liberty() { sed -n "s/^set $2 {\(.*\)}$/\1/p" $work/$1/settings.tcl; }
capture() {
  local name=$1 sdc=$2 tag=$3
  ODB=$work/$name/out/$name.odb LIBERTY_SLOW="$(liberty $name liberty_slow)" LIBERTY_FAST="$(liberty $name liberty_fast)" \
    SDC=$sdc PAIRS=$work/$name/pairs.txt timeout 120 openroad -exit -no_init -no_splash $here/capture.tcl > $work/$name/$tag.log 2>&1
}
# reason why not every pair is timed at both corners, empty when all are
judge() {
  local name=$1 log=$2
  local pairs timed untimed
  pairs=$(grep -c . $work/$name/pairs.txt)
  timed=$(grep -c '^result timed ' $log)
  untimed=$(grep -E '^result (none|missing) ' $log | head -3 | cut -d' ' -f2- | paste -sd, -)
  if [ "$pairs" -eq 0 ]; then
    echo "no TP-FF drives a control point"
  elif [ "$timed" -ne $((2 * pairs)) ]; then
    echo "$timed of $((2 * pairs)) TP-FF to flop checks timed, first untimed: ${untimed:-no result lines}"
  fi
}
for name in meet cmp; do
  if [[ " $ready " != *" $name "* ]]; then
    fail capture_paths_$name "no tool result"
    continue
  fi
  if ! tclsh $here/checks.tcl targets $work/$name/out/$name.report $work/gen/$name.v $name $work > $work/$name/pairs.txt 2> $work/$name/pairs.err \
    || grep -q '^FAIL' $work/$name/pairs.txt; then
    fail capture_paths_$name "no TP-FF and flop pairs: $(head -1 $work/$name/pairs.txt $work/$name/pairs.err | tr '\n' ' ')"
    continue
  fi
  capture $name tests/cases/tpi/single_clock.capture.sdc capture
  reason=$(judge $name $work/$name/capture.log)
  if [ -z "$reason" ]; then pass capture_paths_$name; else fail capture_paths_$name "$reason"; fi
done

# self-tests: every check rejects a doctored input; the capture judge rejects functional mode,
# where test_mode 0 blocks every control gate
tclsh $here/checks.tcl selftest $work/gen/meet.v $work/gen/cmp.v $work > $work/selftest.out 2>&1
show $work/selftest.out || fail selftest "self-test printed no result"
if [[ " $ready " == *" cmp "* ]] && [ -s $work/cmp/pairs.txt ]; then
  capture cmp tests/cases/tpi/single_clock.func.sdc functional
  if [ -n "$(judge cmp $work/cmp/functional.log)" ] && [ "$(grep -c '^result none ' $work/cmp/functional.log)" -gt 0 ]; then
    pass selftest_capture_functional
  else
    fail selftest_capture_functional "functional mode times TP-FF paths, so the judge cannot tell the modes apart"
  fi
else
  fail selftest_capture_functional "no tool result for cmp"
fi

failed=$(grep -c '^FAIL' $results)
passed=$(grep -c '^PASS' $results)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
