#!/bin/sh
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-trees
work=$root/build/dev-trees
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM=$FLOW_HOME/platforms/asap7
tool=${TPI_HOME:-$root}/bin/hahndorf-tpi
mkdir -p "$work"

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; }
openroad_run() { nice -n 5 openroad -exit -no_init -no_splash -threads 1 "$@"; }

for command in openroad tclsh; do
  if ! command -v $command > /dev/null; then
    fail trees_tools "$command is not on PATH"
    exit 1
  fi
done

# a checker's own lines, and a FAIL when it stopped before its last line
judge() {
  log=$1 status=$2 name=$3
  grep -E '^(PASS|FAIL|#) ' "$log"
  if ! grep -q "^# .* checks done" "$log"; then
    fail "$name" "the checker stopped (exit status $status), see $log"
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "$name" "exit status $status with no check failed, see $log"
  fi
}

# the named check must fail on an altered input
flagged() {
  name=$1 log=$2 check=$3
  if grep -q "^FAIL $check:" "$log"; then
    pass "$name"
  elif grep -q "^PASS $check\$" "$log"; then
    fail "$name" "$check passed on the altered input, see $log"
  else
    fail "$name" "$check did not run on the altered input, see $log"
  fi
}

libraries() {
  for group in SIMPLE INVBUF AO OA; do
    ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_RVT_$1_nldm_2*.lib.gz | grep -v 250407 | head -1
  done
  ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_SEQ_RVT_$1_nldm_2*.lib
}
slow=$(libraries SS | tr '\n' ' ')
fast=$(libraries FF | tr '\n' ' ')

# fixtures: room has drivers with room, full has none
for design in room full; do
  rm -f "$work/$design.odb"
  if tclsh "$here/fixture.tcl" $design "$work/$design.v" &&
     VERILOG=$work/$design.v TOP=$design ODB=$work/$design.odb \
     openroad_run "$here/place.tcl" > "$work/place_$design.log" 2>&1 && [ -f "$work/$design.odb" ]; then
    pass trees_place_$design
  else
    fail trees_place_$design "placement failed, see $work/place_$design.log"
  fi
  cat > "$work/$design.settings" <<SETTINGS
set design $design
set odb $work/$design.odb
set verilog $work/$design.v
set lef {$PLATFORM/lef/asap7_tech_1x_201209.lef $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $root/tests/cases/tpi/two_clocks.func.sdc
set sdc_shift $root/tests/cases/tpi/two_clocks.shift.sdc
set sdc_capture $root/tests/cases/tpi/two_clocks.capture.sdc
set out_dir $work/out_$design
set chains 2
set scan_clock clk_a
set capture_order {clk_a clk_b}
set tpff_ratio 40
set threads 1
SETTINGS
  rm -rf "$work/out_$design"
  nice -n 5 "$tool" insert -settings "$work/$design.settings" > "$work/insert_$design.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ -f "$work/out_$design/$design.odb" ] && [ -f "$work/out_$design/$design.changes" ]; then
    pass trees_insert_$design
  else
    fail trees_insert_$design "exit status $status: $(grep hahndorf-tpi: "$work/insert_$design.log" | head -1)"
  fi
done

# check NAME DESIGN ODB CHANGES EXPECT [ALTER]
check() {
  name=$1 design=$2 odb=$3 changes=$4 expect=$5 alter=${6:-}
  SETTINGS=$work/$design.settings INPUT_ODB=$work/$design.odb ODB=$odb CHANGES=$changes \
    RATIO=0.5 PREFIX=$name EXPECT=$expect ALTER=$alter \
    openroad_run "$here/check_trees.tcl" > "$work/check_$name.log" 2>&1
}
for design in room full; do
  check $design $design "$work/out_$design/$design.odb" "$work/out_$design/$design.changes" $design
  judge "$work/check_$design.log" $? trees_checks_$design
done

# single loads at fixed spots: beside a branch over its limit, beside the
# inverter pair, beside a branch with room
echo "# hahndorf-tpi changes 1" > "$work/none.changes"
rm -f "$work/probe.odb"
TPI_HOME=${TPI_HOME:-$root} SETTINGS=$work/room.settings OUT=$work/probe.odb \
  openroad_run "$here/probe.tcl" > "$work/probe.log" 2>&1
if [ -f "$work/probe.odb" ]; then
  grep '^# probe' "$work/probe.log"
  check probe room "$work/probe.odb" "$work/none.changes" room
  judge "$work/check_probe.log" $? trees_checks_probe
else
  fail trees_probe "no probe database, see $work/probe.log"
fi

# the checks on altered results
result=$work/out_room/room.odb
changes=$work/out_room/room.changes
for case in "port tree_no_port_load" "inverted tree_never_inverted" "full tree_room" "far tree_nearest"; do
  set -- $case
  check bad_$1 room "$result" "$changes" room $1
  flagged trees_check_flags_$1 "$work/check_bad_$1.log" bad_$1_$2
done
sed 's/ ports {.*}$//' "$changes" > "$work/no_ports.changes"
check bad_no_ports room "$result" "$work/no_ports.changes" room
flagged trees_check_flags_no_ports "$work/check_bad_no_ports.log" bad_no_ports_changes_ports
sed -E '/^op (lockup|scan_out) /s/link \{from (\S+) to (\S+)\}/link {from \2 to \1}/' "$changes" > "$work/swapped.changes"
check bad_swapped room "$result" "$work/swapped.changes" room
flagged trees_check_flags_swapped_link "$work/check_bad_swapped.log" bad_swapped_changes_links
sed -E 's/ sinks \{[^}]*\}//; s/ sinks [^ {]+//' "$changes" > "$work/no_sinks.changes"
check bad_no_sinks room "$result" "$work/no_sinks.changes" room
flagged trees_check_flags_no_sinks "$work/check_bad_no_sinks.log" bad_no_sinks_changes_sinks
