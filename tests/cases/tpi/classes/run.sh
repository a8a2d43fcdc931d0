#!/usr/bin/env bash
# one fault of each class on a hand-written netlist, in the fault simulator and in the tool
set -u
cd "$(dirname "$0")/../../../.."
root=$(pwd)
here=tests/cases/tpi/classes
work=build/classes
fsim=${FSIM:-$root/build/fsim/fsim}
export TPI_HOME=${TPI_HOME:-$root}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
status=0
fail() { echo "FAIL $1: $2"; status=1; }
check() { python3 $here/check_classes.py "$@" || status=1; }

for tool in openroad python3 cmake timeout; do
  command -v $tool > /dev/null || { fail classes.tools "$tool is not on PATH"; exit 1; }
done
rm -rf $work
mkdir -p $work
if [ ! -x "$fsim" ] && [ -z "${FSIM:-}" ]; then
  { cmake -S fsim -B build/fsim -DCMAKE_BUILD_TYPE=Release && cmake --build build/fsim -j 3; } > $work/cmake.log 2>&1
fi
[ -x "$fsim" ] || { fail classes.fsim_build "no binary at $fsim (see $work/cmake.log)"; exit 1; }

# placed inputs
# insert leaves a lockup latch of its input hanging on a chain net, so it gets a copy with the
# latch taken out and g0 fed from m1 directly.
sed -e '/ u_lock /d' -e 's/ n_lock,//' -e 's/\.SI(n_lock)/.SI(m1_qn)/' $here/classes.v > $work/unlatched.v
sed -e "s#@PLATFORM@#$platform#g" -e "s#@WORK@#$work#g" $here/classes.settings > $work/settings.tcl
sed -e "s#^set odb .*#set odb $work/unlatched.odb#" -e "s#^set verilog .*#set verilog $work/unlatched.v#" \
  $work/settings.tcl > $work/insert.settings
for input in classes unlatched; do
  verilog=$here/classes.v
  [ $input = classes ] || verilog=$work/unlatched.v
  odb=$work/input.odb
  [ $input = classes ] || odb=$work/unlatched.odb
  if PLATFORM=$platform VERILOG=$verilog TOP=classes ODB=$odb MACRO="ram 4 8" \
     timeout 300 openroad -exit -no_init -no_splash tests/tpi/place.tcl > $work/place_$input.log 2>&1 && [ -s $odb ]; then
    echo "PASS classes.place_$input"
  else
    fail classes.place_$input "see $work/place_$input.log"
    exit 1
  fi
done
liberty=$(sed -n 's/^set liberty_slow {\(.*\)}$/\1/p' $work/settings.tcl)

fsim_run() {
  local name=$1 netlist=$2
  shift 2
  "$fsim" -netlist "$netlist" -liberty $liberty -top classes -settings $work/settings.tcl -threads 1 \
    -out $work/fsim_$name "$@" > $work/fsim_$name.log 2>&1 ||
    fail classes.fsim_$name "$(grep -m1 'fsim: error' $work/fsim_$name.log)"
}

# the simulator on the hand-written netlist
fsim_run input $here/classes.v -faults all -patterns 64
check targets classes.fsim $work/fsim_input/classes.tsv $here/expected.tsv
# Sixteen flop outputs must all be 1 to detect it, so 64 patterns leave it undetected.
check fsim_class classes.fsim.resistant $work/fsim_input/faults.tsv u_top Y 0 resistant UD

# the tool on the same netlist
SETTINGS=$work/settings.tcl CLASSES_OUT=$work/tool_input.classes \
  timeout 300 openroad -exit -no_init -no_splash $here/class_list.tcl > $work/tool_input.log 2>&1 ||
  fail classes.tool_input_list "no list, see $work/tool_input.log"
check targets classes.tool_input $work/tool_input.classes $here/expected.tsv
check latch_clock classes.latch_clock $work/tool_input.classes $here/classes.v
check agree classes.input_lists_agree $work/tool_input.classes $work/fsim_input/classes.tsv
timeout 300 $TPI_HOME/bin/hahndorf-tpi check -settings $work/settings.tcl -set out_dir $work/check > $work/check.log 2>&1 ||
  fail classes.check_step "exit status $?, see $work/check.log"
check counts classes.check_counts $work/check/classes.check.report $work/fsim_input/classes.tsv

# insert, with a budget of no TP-FF, and the list of the netlist it writes
if timeout 300 $TPI_HOME/bin/hahndorf-tpi insert -settings $work/insert.settings > $work/insert.log 2>&1; then
  echo "PASS classes.insert"
else
  fail classes.insert "see $work/insert.log"
fi
# Rows of the chain data path and of the latch hold on the input netlist only.
check targets classes.tool $work/insert/classes.classes $here/expected.tsv --inserted
fsim_run insert $work/insert/classes.v -faults 1 -patterns 1
check identical classes.insert_lists_identical $work/insert/classes.classes $work/fsim_insert/classes.tsv
check counts classes.insert_counts $work/insert/classes.report $work/insert/classes.classes
# The 16 sa1 faults on the leaf AND inputs and the sa0 fault of the whole tree each need all
# 16 inputs at one value, so each is left with (1 - 2^-16)^32768 = 0.607 and the 17 give 10.
# The next hardest, the sa1 faults on the inputs of u_top, leave 0.0006 each.
check resistant classes.resistant_estimate $work/insert/classes.report 10

# planted faults that each check must report
planted=$work/planted
mkdir -p $planted
must_fail() {
  local test=$1
  shift
  if python3 $here/check_classes.py "$@" > $planted/$test.out 2>&1; then
    fail classes.planted_$test "a planted fault passed: $*"
  else
    echo "PASS classes.planted_$test"
  fi
}
if [ -s $work/fsim_input/classes.tsv ] && [ -s $work/check/classes.check.report ] && [ -s $work/insert/classes.report ]; then
  awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "u_gmix" && $2 == "A" && $3 == 0 { $4 = "-" } { print }' \
    $work/fsim_input/classes.tsv > $planted/changed.tsv
  sed '/^u_lo\tL\t1\t/d' $work/fsim_input/classes.tsv > $planted/missing.tsv
  sed '3{h;d};4G' $work/fsim_input/classes.tsv > $planted/unsorted.tsv
  must_fail targets_changed targets classes.planted $planted/changed.tsv $here/expected.tsv
  must_fail agree_changed agree classes.planted $planted/changed.tsv $work/fsim_input/classes.tsv
  must_fail agree_missing agree classes.planted $planted/missing.tsv $work/fsim_input/classes.tsv
  must_fail identical_unsorted identical classes.planted $planted/unsorted.tsv $work/fsim_input/classes.tsv
  must_fail counts_changed counts classes.planted $work/check/classes.check.report $planted/changed.tsv
  sed 's/^\(tool estimate of random-pattern-resistant faults after\)\t.*/\1\t11/' $work/insert/classes.report > $planted/eleven.report
  sed 's/^tool estimate of random-pattern-resistant faults after/random-pattern-resistant faults after/' \
    $work/insert/classes.report > $planted/unlabelled.report
  must_fail resistant_value resistant classes.planted $planted/eleven.report 10
  must_fail resistant_label resistant classes.planted $planted/unlabelled.report 10
  awk -F'\t' 'BEGIN { OFS = "\t" } $2 == "u_top" && $3 == "Y" && $4 == 0 { $6 = "DT" } { print }' \
    $work/fsim_input/faults.tsv > $planted/faults.tsv
  sed 's/^\(u_lock\tCLK\t0\t\)clock/\1-/' $work/fsim_input/classes.tsv > $planted/latch.tsv
  must_fail latch_clock_changed latch_clock classes.planted $planted/latch.tsv $here/classes.v
  must_fail fsim_class_detected fsim_class classes.planted $planted/faults.tsv u_top Y 0 resistant UD
else
  fail classes.planted "the outputs that the planted faults alter are missing"
fi

exit $status
