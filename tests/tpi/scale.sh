#!/usr/bin/env bash
# insert on the reduced vector unit's placed database, judged by the checks of run.sh; outside CI
set -u
cd "$(dirname "$0")/../.."
export PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/tpitests/vu_reduced
here=tests/tpi
mkdir -p $work

# SCALE_REUSE=1 judges the inputs and outputs of the last run again
odb=$work/input.odb
if [ -z "${SCALE_REUSE:-}" ]; then
  odb=$(ls -t build/flow/*/*/results/asap7/vu_reduced/base/3_place.odb 2>/dev/null | head -1)
  if [ -z "$odb" ]; then
    echo "FAIL scale_vu_reduced: no placed reduced vector unit under build/flow"
    exit 1
  fi
  cp $odb $work/input.odb
  sed "s#@PLATFORM@#$PLATFORM#g" tests/cases/tpi/vu_reduced.settings > $work/settings.tcl
  cat > $work/write.tcl <<TCL
read_db $work/input.odb
write_verilog $work/input.v
TCL
  openroad -exit -no_init -no_splash $work/write.tcl > $work/write.log 2>&1
fi

start=$(date +%s)
status=0
if [ -z "${SCALE_REUSE:-}" ]; then
  rm -rf $work/out
  timeout 1800 bin/hahndorf-tpi insert -settings $work/settings.tcl > $work/insert.log 2>&1
  status=$?
fi
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  echo "FAIL insert_vu_reduced: exit status $status after $seconds s: $(grep -v '^\s*$' $work/insert.log | tail -1)"
  exit 1
fi
echo "PASS insert_vu_reduced"
echo "# vu_reduced: insert took $seconds s on $odb"

s=$work/settings.tcl
DUMP_ODB=$(ls $work/out/*.odb) DUMP_VERILOG=$work/database.v openroad -exit -no_init -no_splash $here/dump.tcl > $work/dump.log 2>&1
report=$(ls $work/out/*report*)
{
  tclsh $here/checks.tcl chains -name vu_reduced -settings $s -netlist $work/database.v -work $work/chains \
    -scandef "$(ls $work/out/*.scandef)" -report $report
  tclsh $here/checks.tcl report -name vu_reduced -report $report
  tclsh $here/checks.tcl changes -name vu_reduced -changes "$(ls $work/out/*changes*)" -settings $s -netlist $work/database.v -work $work/changes
  tclsh $here/checks.tcl budget -name vu_reduced -settings $s -gold $work/input.v -gate $work/database.v -report $report -work $work/budget
  tclsh $here/checks.tcl same_netlist -name vu_reduced -settings $s -a "$(ls $work/out/*.v)" -b $work/database.v -work $work/same
  tclsh $here/equiv.tcl -name vu_reduced -settings $s -gold $work/input.v -gate $work/database.v -work $work/equiv -report $report -unknown 'fakeram*'
  tests/bench/chain_bench.sh $work/database.v $s --out $work/bench --name bench_vu_reduced --no-rtl \
    --macro-model tests/cases/vu/sim/fakeram7_256x32.sv
} 2>&1 | grep -E '^(PASS|FAIL|#) '
