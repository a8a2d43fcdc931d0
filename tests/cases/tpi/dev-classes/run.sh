#!/bin/sh
# The tool's fault classes against the fault simulator's, fault for fault, on
# the reduced vector unit's placed start and on the tool's inserted netlist.
# Outside CI: the stock placement and the insert take several minutes.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-classes
work=$root/build/dev-classes
mkdir -p "$work"
results=$work/results.txt
: > "$results"
export NUM_CORES=${NUM_CORES:-3}

pass() { echo "PASS $1" | tee -a "$results"; }
fail() { echo "FAIL $1: $2" | tee -a "$results"; }
finish() {
  passed=$(grep -c '^PASS ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

for tool in openroad python3 cmake; do
  command -v $tool > /dev/null || { fail classes_tools "$tool is not on PATH"; finish; }
done
fsim=$root/build/fsim/fsim
{ cmake -S "$root/fsim" -B "$root/build/fsim" -DCMAKE_BUILD_TYPE=Release &&
  cmake --build "$root/build/fsim" -j "$NUM_CORES"; } > "$work/cmake.log" 2>&1 ||
  { fail classes_fsim_build "see $work/cmake.log"; finish; }

# stock start
if "$root/flow/orfs.sh" vu_reduced.mk dev-classes --until place > "$work/stock.log" 2>&1; then
  pass classes_stock_place
else
  fail classes_stock_place "see $work/stock.log"
  finish
fi
start=$root/build/flow/dev-classes/results/asap7/vu_reduced/base/3_place.odb
printf 'read_db %s\nwrite_verilog %s\n' "$start" "$work/start.v" > "$work/write.tcl"
openroad -exit -no_init -no_splash "$work/write.tcl" > "$work/write.log" 2>&1
[ -s "$work/start.v" ] || { fail classes_start_netlist "no netlist from $start"; finish; }

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
settings() {
  sed -e "s#@PLATFORM@#$platform#g" -e "s#^set odb .*#set odb $1#" -e "s#^set verilog .*#set verilog $2#" \
      -e "s#^set out_dir .*#set out_dir $3#" -e "s#^set threads .*#set threads $NUM_CORES#" \
      "$root/tests/cases/tpi/vu_reduced.settings"
}
settings "$start" "$work/start.v" "$work/insert" > "$work/start.settings"
liberty=$(sed -n 's/^set liberty_slow {\(.*\)}$/\1/p' "$work/start.settings")

# one pattern on one sampled fault is enough, since the list covers every collapsed fault
fsim_classes() {
  rm -rf "$work/fsim_$1"
  "$fsim" -netlist "$2" -liberty $liberty -top vu_reduced -settings "$work/start.settings" \
    -faults 1 -patterns 1 -threads 1 -out "$work/fsim_$1" > "$work/fsim_$1.log" 2>&1 &&
    [ -s "$work/fsim_$1/classes.tsv" ]
}

# the placed start
if SETTINGS=$work/start.settings CLASSES_OUT=$work/tool_start.classes \
   openroad -exit -no_init -no_splash "$here/classes.tcl" > "$work/tool_start.log" 2>&1; then
  pass classes_tool_start
else
  fail classes_tool_start "see $work/tool_start.log"
fi
fsim_classes start "$work/start.v" && pass classes_fsim_start || fail classes_fsim_start "see $work/fsim_start.log"
python3 "$here/compare.py" classes_start "$work/tool_start.classes" "$work/fsim_start/classes.tsv" | tee -a "$results"

# the comparison must see one changed class and one missing fault
if [ -s "$work/fsim_start/classes.tsv" ]; then
  awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $4 == "held" && !done { $4 = "blocked"; done = 1 } { print }' \
    "$work/fsim_start/classes.tsv" > "$work/changed.tsv"
  sed '2d' "$work/fsim_start/classes.tsv" > "$work/missing.tsv"
  for bad in changed missing; do
    if python3 "$here/compare.py" classes_$bad "$work/tool_start.classes" "$work/$bad.tsv" | grep -q '^FAIL'; then
      pass classes_compare_$bad
    else
      fail classes_compare_$bad "a $bad fault was not reported"
    fi
  done
fi

# the inserted netlist: the insert's own list against the simulator on the netlist it wrote
if (cd "$root" && bin/hahndorf-tpi insert -settings "$work/start.settings") > "$work/insert.log" 2>&1; then
  pass classes_insert
  fsim_classes insert "$work/insert/vu_reduced.v" && pass classes_fsim_insert || fail classes_fsim_insert "see $work/fsim_insert.log"
  python3 "$here/compare.py" classes_inserted "$work/insert/vu_reduced.classes" "$work/fsim_insert/classes.tsv" | tee -a "$results"

  # the report's untestable rows are the list's counts
  awk -F'\t' '/^== untestable ==/ { on = 1; next } /^==/ { on = 0 } on && NF == 2 && $1 != "class" { print $1 "\t" $2 }' \
    "$work/insert/vu_reduced.report" | sort > "$work/report_counts.txt"
  awk -F'\t' 'NR > 1 && $4 != "-" && $4 != "scan" { n[$4]++ }
    END { split("clock held macro tied unobserved macro_input blocked", c, " "); for (i in c) print c[i] "\t" n[c[i]] + 0 }' \
    "$work/fsim_insert/classes.tsv" | sort > "$work/fsim_counts.txt"
  if [ -s "$work/report_counts.txt" ] && cmp -s "$work/report_counts.txt" "$work/fsim_counts.txt"; then
    pass classes_report_counts
  else
    fail classes_report_counts "report $(tr '\n\t' '; ' < "$work/report_counts.txt") fsim $(tr '\n\t' '; ' < "$work/fsim_counts.txt")"
  fi
else
  fail classes_insert "see $work/insert.log"
fi

finish
