#!/bin/sh
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/tree-loads
work=$root/build/tree-loads
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM=$FLOW_HOME/platforms/asap7
# TPI_HOME may point the runs at another copy of the tool
tool=${TPI_HOME:-$root}/bin/hahndorf-tpi
mkdir -p "$work"
results=$work/results.txt
: > "$results"

pass() { echo "PASS $1" | tee -a "$results"; }
fail() { echo "FAIL $1: $2" | tee -a "$results"; }
openroad_run() { nice -n 5 openroad -exit -no_init -no_splash -threads 1 "$@"; }

for command in openroad tclsh; do
  if ! command -v $command > /dev/null; then
    fail tree_tools "$command is not on PATH"
    exit 1
  fi
done

# a checker's own lines, and a FAIL when it stopped before its last line
judge() {
  log=$1 status=$2 name=$3
  grep -E '^(PASS|FAIL|#) ' "$log" | tee -a "$results"
  if ! grep -q "^# .* checks done" "$log"; then
    fail "$name" "the checker stopped (exit status $status), see $log"
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "$name" "exit status $status with no check failed, see $log"
  fi
}

# the named check must fail on a planted fault
flagged() {
  name=$1 log=$2 check=$3
  if grep -q "^FAIL $check:" "$log"; then
    pass "$name"
  elif grep -q "^PASS $check\$" "$log"; then
    fail "$name" "$check passed on the planted fault, see $log"
  else
    fail "$name" "$check did not run on the planted fault, see $log"
  fi
}

# block: placed, with scan_en and test_mode built into trees by repair_design
rm -f "$work"/base.odb "$work"/room.odb "$work"/full.odb "$work"/lone.odb
if tclsh "$here/block.tcl" "$work/trees.v" &&
   VERILOG=$work/trees.v ODB=$work/base.odb openroad_run "$here/place.tcl" > "$work/place.log" 2>&1 &&
   [ -f "$work/base.odb" ]; then
  pass tree_place
else
  fail tree_place "placement failed, see $work/place.log"
fi
for variant in room full lone; do
  BASE=$work/base.odb VARIANT=$variant ODB=$work/$variant.odb VERILOG_OUT=$work/$variant.v \
    openroad_run "$here/variant.tcl" > "$work/variant_$variant.log" 2>&1
  if [ -f "$work/$variant.odb" ] && [ -f "$work/$variant.v" ]; then
    pass tree_variant_$variant
  else
    fail tree_variant_$variant "no database, see $work/variant_$variant.log"
  fi
done

libraries() {
  for group in SIMPLE INVBUF AO OA; do
    ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_RVT_$1_nldm_2*.lib.gz | grep -v 250407 | head -1
  done
  ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_SEQ_RVT_$1_nldm_2*.lib
}
slow=$(libraries SS | tr '\n' ' ')
fast=$(libraries FF | tr '\n' ' ')
cases=$root/tests/cases/tpi
for variant in room full lone; do
  cat > "$work/$variant.settings" <<SETTINGS
set design trees
set odb $work/$variant.odb
set verilog $work/$variant.v
set lef {$PLATFORM/lef/asap7_tech_1x_201209.lef $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $cases/two_clocks.func.sdc
set sdc_shift $cases/two_clocks.shift.sdc
set sdc_capture $cases/two_clocks.capture.sdc
set out_dir $work/out_$variant
set chains 2
set scan_clock clk_a
set capture_order {clk_a clk_b}
set tpff_ratio 20
set threads 1
SETTINGS
done

# the three inserts at once, one thread each
for variant in room full lone; do
  rm -rf "$work/out_$variant"
  ( nice -n 5 "$tool" insert -settings "$work/$variant.settings" > "$work/insert_$variant.log" 2>&1
    echo $? > "$work/insert_$variant.status" ) &
done
wait
for variant in room full lone; do
  status=$(cat "$work/insert_$variant.status")
  out=$work/out_$variant
  if [ "$status" = 0 ] && [ -f "$out/trees.odb" ] && [ -f "$out/trees.changes" ] && [ -f "$out/trees.report" ]; then
    pass tree_insert_$variant
  else
    fail tree_insert_$variant "exit status $status: $(grep hahndorf-tpi: "$work/insert_$variant.log" | head -1)"
  fi
done

# check NAME VARIANT [PLANT] [EXPECT]
check() {
  name=$1 variant=$2 plant=${3:-} expect=${4:-}
  out=$work/out_$variant
  SETTINGS=$work/$variant.settings INPUT_ODB=$work/$variant.odb ODB=$out/trees.odb CHANGES=$out/trees.changes \
    REPORT=$out/trees.report PREFIX=$name PLANT=$plant EXPECT=$expect \
    openroad_run "$here/check.tcl" > "$work/check_$name.log" 2>&1
  echo $? > "$work/check_$name.status"
}

# the checks on both results, and each on a planted fault, three at a time
check room room "" "" &
check full full "" "skip scan_en:port_buffer test_mode:inverter" &
wait
judge "$work/check_room.log" "$(cat "$work/check_room.status")" tree_checks_room
judge "$work/check_full.log" "$(cat "$work/check_full.status")" tree_checks_full
plants="port:tree_port_net:room inverted:tree_polarity:room full:tree_room:room far:tree_nearest:room
  needless:tree_own_cells:room needless_port:tree_port_net:room ports_net:changes_ports:room
  ports_pin:changes_ports:room link_swapped:changes_links:room no_sinks:changes_format:room
  no_ports:changes_format:room no_link:changes_format:room stock_moved:tree_stock_loads_kept:room"
running=0
for entry in $plants; do
  plant=${entry%%:*}
  variant=${entry##*:}
  check planted_$plant $variant $plant &
  running=$((running + 1))
  if [ $running -eq 3 ]; then
    wait
    running=0
  fi
done
wait
for entry in $plants; do
  plant=${entry%%:*}
  rest=${entry#*:}
  flagged tree_flags_$plant "$work/check_planted_$plant.log" planted_${plant}_${rest%%:*}
done

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "# tree-loads: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
