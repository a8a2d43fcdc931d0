#!/usr/bin/env bash
# hold of the tool's own paths, judged from timing sessions of their own
set -u
cd "$(dirname "$0")/../../../.." || exit 1
here=tests/cases/tpi/capture-hold
work=$PWD/build/capture-hold
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM=$FLOW_HOME/platforms/asap7
# TPI_HOME may point the runs at another copy of the tool
tpi=${TPI_HOME:-.}/bin/hahndorf-tpi
jobs=3
rm -rf "$work"
mkdir -p "$work"
results=$work/results.txt

say() { echo "$1" | tee -a "$results"; }
pass() { say "PASS capture_hold.$1${2:+: $2}"; }
fail() { say "FAIL capture_hold.$1: $2"; }

pids=()
spawn() {
  "$@" &
  pids+=($!)
  while [ ${#pids[@]} -ge $jobs ]; do
    wait -n
    local alive=()
    for pid in "${pids[@]}"; do
      kill -0 "$pid" 2>/dev/null && alive+=("$pid")
    done
    pids=("${alive[@]}")
  done
}
drain() {
  for pid in "${pids[@]}"; do wait "$pid"; done
  pids=()
}

# settings NAME ODB VERILOG SDC_FOLDER [SCANDEF]
settings() {
  sed -e "s#@PLATFORM@#$PLATFORM#g" -e "s#@WORK@#$work#g" -e "s#@SDC@#$4#g" \
    -e "s#^set odb .*#set odb $2#" -e "s#^set verilog .*#set verilog $3#" \
    -e "s#^set out_dir .*#set out_dir $work/$1#" "$here/ownhold.settings" > "$work/$1.settings"
  [ -z "${5:-}" ] || echo "set scandef $5" >> "$work/$1.settings"
}

# step NAME STEP... : one tool run, its exit status kept beside its log
step() {
  local name=$1
  shift
  timeout 300 "$tpi" "$@" -settings "$work/$name.settings" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

ran() {
  local name=$1 output=$2
  if [ ! -f "$work/$name.status" ]; then
    fail "$name" "not run, since its input is missing"
    return 1
  fi
  if [ "$(cat "$work/$name.status")" = 0 ] && [ -f "$output" ]; then
    pass "$name"
  else
    fail "$name" "exit status $(cat "$work/$name.status"), $(grep -m1 'hahndorf-tpi:' "$work/$name.log")"
    return 1
  fi
}

# time NAME MODE ODB SDC PROPAGATE
time_own() {
  SETTINGS=$work/insert_ideal.settings ODB=$3 SDC=$4 MODE=$2 PROPAGATE=$5 \
    timeout 300 openroad -exit -no_init -no_splash -threads 1 "$here/own_hold.tcl" > "$work/$1.$2.log" 2>&1
  echo $? > "$work/$1.$2.status"
}

timed() {
  local name=$1 mode=$2
  if [ "$(cat "$work/$name.$mode.status" 2>/dev/null)" != 0 ]; then
    fail "${name}_timing" "the $mode session stopped, see $work/$name.$mode.log"
    return 1
  fi
}

judge() {
  local name=$2
  set -- "$1" "capture_hold.$name" "${@:3}"
  tclsh "$here/judge.tcl" "$@" 2>&1 | tee -a "$results"
  grep -q " capture_hold.$name: " "$results" || fail "$name" "the judge printed no verdict"
}

setting() { awk -F'\t' -v key="$2" '$1 == key {print $2}' "$1"; }

# placed start
tclsh "$here/netlist.tcl" "$work/ownhold.v"
if VERILOG=$work/ownhold.v TOP=ownhold ODB=$work/input.odb \
     timeout 300 openroad -exit -no_init -no_splash -threads 1 tests/tpi/place.tcl > "$work/place.log" 2>&1 &&
   [ -f "$work/input.odb" ]; then
  pass place
else
  fail place "see $work/place.log"
  exit 1
fi

# The netlist's clock buffers stand for a built tree, so the insert of the
# first case times with propagated clocks.
mkdir -p "$work/propagated"
for mode in func shift capture; do
  printf 'source %s\nset_propagated_clock [all_clocks]\n' "$PWD/$here/$mode.sdc" > "$work/propagated/$mode.sdc"
done
settings insert "$work/input.odb" "$work/ownhold.v" "$work/propagated"
settings insert_ideal "$work/input.odb" "$work/ownhold.v" "$PWD/$here"
spawn step insert insert
spawn step insert_ideal insert
drain

# insert with propagated clocks
if ran insert "$work/insert/ownhold.odb"; then
  spawn time_own insert capture "$work/insert/ownhold.odb" "$work/propagated/capture.sdc" 0
  spawn time_own insert shift "$work/insert/ownhold.odb" "$work/propagated/shift.sdc" 0
  spawn time_own insert func "$work/insert/ownhold.odb" "$work/propagated/func.sdc" 0
fi

# The second insert keeps its clocks ideal. The tree is stood in for by
# moving its observing TP-FF onto a late branch of the TP-FF's clock, 7
# buffers deep for the main case and 12 for the deep one.
observer=""
if ran insert_ideal "$work/insert_ideal/ownhold.odb"; then
  observer=$(sed -n '/^== points ==$/,/^$/p' "$work/insert_ideal/ownhold.report" | awk -F'\t' '$2 == "obs" {print $3; exit}')
  if [ -z "$observer" ]; then
    fail tree "insert placed no observation point, see $work/insert_ideal/ownhold.report"
  else
    for tree in main:b_branch_n6 deep:b_branch_n11; do
      SETTINGS=$work/insert_ideal.settings ODB=$work/insert_ideal/ownhold.odb INSTANCE=$observer NET=${tree#*:} OUT=$work/tree_${tree%%:*} \
        timeout 120 openroad -exit -no_init -no_splash -threads 1 "$here/tree.tcl" > "$work/tree_${tree%%:*}.log" 2>&1
    done
    if [ -f "$work/tree_main.odb" ] && [ -f "$work/tree_deep.odb" ]; then
      pass tree "$observer moved to b_branch_n6 and b_branch_n11"
    else
      fail tree "see $work/tree_main.log"
    fi
  fi
else
  fail tree "not run, since insert_ideal failed"
fi

# reorder after the tree, and again with a setup margin that leaves no room
scandef=$work/insert_ideal/ownhold.scandef
settings cts "$work/tree_main.odb" "$work/tree_main.v" "$PWD/$here" "$scandef"
settings cts_refusal "$work/tree_main.odb" "$work/tree_main.v" "$PWD/$here" "$scandef"
settings cts_deep "$work/tree_deep.odb" "$work/tree_deep.v" "$PWD/$here" "$scandef"
if [ -f "$work/tree_main.odb" ] && [ -f "$work/tree_deep.odb" ]; then
  spawn step cts reorder -stage cts
  spawn step cts_refusal reorder -stage cts -set setup_margin_ps 10000
  spawn step cts_deep reorder -stage cts
fi
drain
for name in cts cts_refusal cts_deep; do
  if ran "$name" "$work/$name/ownhold.cts.odb"; then
    for mode in capture shift; do
      spawn time_own "$name" "$mode" "$work/$name/ownhold.cts.odb" "$PWD/$here/$mode.sdc" 1
    done
    [ "$name" != cts ] || spawn time_own cts func "$work/cts/ownhold.cts.odb" "$PWD/$here/func.sdc" 1
  fi
done
drain

# insert: the mend acts on the enable paths
if timed insert capture && timed insert shift && timed insert func; then
  facts=$work/insert.capture.log
  for corner in fast slow; do
    judge clean "insert_capture_$corner" 0 capture $corner "*/ENA" "$facts"
    judge clean "insert_shift_$corner" 0 shift $corner "*/ENA" "$work/insert.shift.log"
  done
  judge needed insert_needed "*/ENA" "$facts"
  judge rows insert_rows 0 "$work/insert/ownhold.report" "$facts" "$work/insert.shift.log"
  judge setup insert_setup "$(setting "$work/insert/ownhold.report" setup_margin_ps)" "$facts" "$work/insert.shift.log" "$work/insert.func.log"
fi

# reorder -stage cts: the enable paths and the tap into the moved TP-FF
report=$work/cts/ownhold.cts.report
if timed cts capture && timed cts shift && timed cts func; then
  margin=$(setting "$report" hold_margin_ps)
  facts=$work/cts.capture.log
  for corner in fast slow; do
    judge clean "cts_capture_$corner" "$margin" capture $corner "*/ENA $observer/D" "$facts"
    judge clean "cts_shift_$corner" "$margin" shift $corner "*/ENA" "$work/cts.shift.log"
  done
  judge needed cts_needed "*/ENA $observer/D" "$facts"
  judge rows cts_rows "$margin" "$report" "$facts" "$work/cts.shift.log"
  judge setup cts_setup "$(setting "$report" setup_margin_ps)" "$facts" "$work/cts.shift.log" "$work/cts.func.log"
  judge refused cts_refused "$margin" "$report" "$facts" "$work/cts.shift.log"
fi

# a setup margin above every mend pin's setup slack: each short path is refused
report=$work/cts_refusal/ownhold.cts.report
if timed cts_refusal capture && timed cts_refusal shift; then
  margin=$(setting "$report" hold_margin_ps)
  judge unmended refusal_unmended_tap "$margin" "$observer/D" "$report" "$work/cts_refusal.capture.log" "$work/cts_refusal.shift.log"
  judge unmended refusal_unmended_enable "$margin" "tpi_ctl_*" "$report" "$work/cts_refusal.capture.log" "$work/cts_refusal.shift.log"
  judge refused refusal_refused "$margin" "$report" "$work/cts_refusal.capture.log" "$work/cts_refusal.shift.log"
fi

# a tap short by more than the largest delay cell
report=$work/cts_deep/ownhold.cts.report
if timed cts_deep capture && timed cts_deep shift; then
  margin=$(setting "$report" hold_margin_ps)
  judge clean deep_capture "$margin" capture "*" "$observer/D" "$work/cts_deep.capture.log"
  judge refused deep_refused "$margin" "$report" "$work/cts_deep.capture.log" "$work/cts_deep.shift.log"
fi

! grep -q '^FAIL ' "$results"
