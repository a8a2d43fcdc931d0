#!/usr/bin/env bash
# measure.sh NAME NETLIST [SCANDEF]
# Every collapsed fault of a full vector-unit netlist through the fault
# simulator, then the structural check and the chain bench, in
# build/flow/measure/NAME. The chain bench's patterns come from a short run
# of the simulator with unload values.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
name=$1
netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
scandef=${3:-}
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${NUM_CORES:=6}"
work=$root/build/flow/measure/$name
mkdir -p "$work"
status=0

settings=$work/settings.tcl
sed -e "s#@PLATFORM@#$FLOW_HOME/platforms/asap7#g" -e "s#^set verilog .*#set verilog $netlist#" \
  tests/cases/tpi/vu.settings > "$settings"
liberty=$(tclsh <<EOF
set f [open $settings]
foreach line [split [read \$f] \n] {
  if {[regexp {^set liberty_slow (.*)$} \$line -> value]} { puts [join [lindex \$value 0] " "] }
}
EOF
)
[ -x build/fsim/fsim ] || { cmake -S fsim -B build/fsim -DCMAKE_BUILD_TYPE=Release > "$work/cmake.log" 2>&1 \
  && cmake --build build/fsim -j "$NUM_CORES" >> "$work/cmake.log" 2>&1; }
given=()
[ -z "$scandef" ] || given=(-scandef "$scandef")

# every fault over 32,768 patterns
if build/fsim/fsim -netlist "$netlist" -liberty $liberty -top vu -settings "$settings" "${given[@]}" \
     -faults all -threads "$NUM_CORES" -out "$work/fsim" > "$work/fsim.log" 2>&1; then
  echo "PASS $name.fsim: $(grep -E '^(undetected|faults_total) ' "$work/fsim/summary.txt" | tr '\n' ' ')"
else
  echo "FAIL $name.fsim: $(grep 'fsim: error' "$work/fsim.log" | head -1)"
  status=1
fi

# chains
if tests/bench/structural_check.py --netlist "$netlist" --settings "$settings" > "$work/structure.log" 2>&1; then
  echo "PASS $name.structure"
else
  echo "FAIL $name.structure: $(grep -m1 VIOLATION "$work/structure.log")"
  status=1
fi
build/fsim/fsim -netlist "$netlist" -liberty $liberty -top vu -settings "$settings" "${given[@]}" \
  -faults 1 -patterns 8 -unload_patterns 4 -threads "$NUM_CORES" -out "$work/fsim_bench" > "$work/fsim_bench.log" 2>&1 \
  || { echo "FAIL $name.fsim_bench: $(grep 'fsim: error' "$work/fsim_bench.log" | head -1)"; status=1; }
tests/bench/chain_bench.sh "$netlist" "$settings" "$work/fsim_bench" --out "$work/bench" --name "$name.bench" \
  --macro-model tests/cases/vu/sim/fakeram7_256x32.sv --no-structure > "$work/bench.log" 2>&1
bench_status=$?
grep -E '^(PASS|FAIL) ' "$work/bench.log" || { echo "FAIL $name.bench: the chain bench printed no result"; status=1; }
[ "$bench_status" -eq 0 ] || status=1
exit $status
