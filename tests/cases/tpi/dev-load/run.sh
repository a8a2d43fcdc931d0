#!/bin/sh
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-load
work=$root/build/dev-load
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM=$FLOW_HOME/platforms/asap7
# TPI_HOME may point the runs at another copy of the tool
tool=${TPI_HOME:-$root}/bin/hahndorf-tpi
mkdir -p "$work"
results=$work/results.txt
: > "$results"

pass() { echo "PASS $1" | tee -a "$results"; }
fail() { echo "FAIL $1: $2" | tee -a "$results"; }
show() { grep -E '^(PASS|FAIL|#) ' "$1" | tee -a "$results"; }
openroad_run() { nice -n 5 openroad -exit -no_init -no_splash -threads 1 "$@"; }

for command in openroad tclsh python3; do
  if ! command -v $command > /dev/null; then
    fail load_tools "$command is not on PATH"
    exit 1
  fi
done

# a checker's own lines, and a FAIL when it stopped before its last line
judge() {
  log=$1 status=$2 name=$3
  show "$log"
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
    fail "$name" "$check did not run on the altered input: $(grep -m1 -E 'Error|error' "$log")"
  fi
}

# file names and MD5 sums under a folder, or "missing"
folder_state() {
  if [ -d "$1" ]; then
    (cd "$1" && find . | sort && find . -type f -exec md5sum {} + | sort -k 2)
  else
    echo missing
  fi
}

# fixtures
rm -f "$work/ports.odb" "$work/spread.odb"
if tclsh "$here/fixture.tcl" ports "$work/ports.v" &&
   VERILOG=$work/ports.v TOP=ports ODB=$work/ports.odb \
   openroad_run "$root/tests/tpi/place.tcl" > "$work/place_ports.log" 2>&1 && [ -f "$work/ports.odb" ]; then
  pass load_place_ports
else
  fail load_place_ports "placement failed, see $work/place_ports.log"
fi

# the 70 um die puts the corner clusters about 55 um apart
if tclsh "$here/fixture.tcl" spread "$work/spread.v" &&
   VERILOG=$work/spread.v TOP=spread ODB=$work/spread.odb DIE=70 \
   openroad_run "$here/place.tcl" > "$work/place_spread.log" 2>&1 && [ -f "$work/spread.odb" ]; then
  pass load_place_spread
else
  fail load_place_spread "placement failed, see $work/place_spread.log"
fi

libraries() {
  for group in SIMPLE INVBUF AO OA; do
    ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_RVT_$1_nldm_2*.lib.gz | grep -v 250407 | head -1
  done
  ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_SEQ_RVT_$1_nldm_2*.lib
}
slow=$(libraries SS | tr '\n' ' ')
fast=$(libraries FF | tr '\n' ' ')

# settings NAME TPFF_RATIO
settings() {
  cat <<SETTINGS
set design $1
set odb $work/$1.odb
set verilog $work/$1.v
set lef {$PLATFORM/lef/asap7_tech_1x_201209.lef $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $here/func.sdc
set sdc_shift $root/tests/cases/tpi/single_clock.shift.sdc
set sdc_capture $root/tests/cases/tpi/single_clock.capture.sdc
set out_dir $work/out_$1
set chains 2
set scan_clock clk
set capture_order {clk}
set tpff_ratio $2
set threads 1
SETTINGS
}
settings ports 10 > "$work/ports.settings"
# one TP-FF for the whole block, so that every cluster shares its control gates
settings spread 224 > "$work/spread.settings"

# insert RUN SETTINGS [KEY VALUE]
insert() {
  run=$1 file=$2
  shift 2
  out=$work/out_$run
  rm -rf "$out"
  overrides=""
  [ $# -eq 2 ] && overrides="-set $1 $2"
  nice -n 5 "$tool" insert -settings "$file" -set out_dir "$out" $overrides > "$work/insert_$run.log" 2>&1
  status=$?
  design=$(basename "$file" .settings)
  if [ $status -eq 0 ] && [ -f "$out/$design.odb" ] && [ -f "$out/$design.report" ]; then
    pass load_insert_$run
  else
    fail load_insert_$run "exit status $status: $(grep -v '^\s*$' "$work/insert_$run.log" | grep hahndorf-tpi: | head -1)"
  fi
}
insert ports "$work/ports.settings"
insert spread "$work/spread.settings"
insert spread_loose "$work/spread.settings" load_ratio 0.9
insert spread_tight "$work/spread.settings" load_ratio 0.02

# the default ratio as the report gives it
ratio=$(awk -F '\t' '/^== / { on = ($0 == "== settings ==") } on && $1 == "load_ratio" { print $2 }' \
  "$work/out_spread/spread.report" 2>/dev/null)
if [ -n "$ratio" ] && awk -v r="$ratio" 'BEGIN { exit !(r + 0 == 0.5) }'; then
  pass load_default_ratio
else
  fail load_default_ratio "settings section gives load_ratio '$ratio', 0.5 expected"
fi

# port rule
ports() {
  INPUT_ODB=$work/ports.odb ODB=$work/out_ports/ports.odb REPORT=$work/out_ports/ports.report \
    EXPECT_REFUSED="en mode_n match alarm" openroad_run "$here/check_ports.tcl"
}
PREFIX=port ports > "$work/check_ports.log" 2>&1
judge "$work/check_ports.log" $? port_checks
for case in "extra_load buffered_net_single_pin" "swapped_buffer buffer_kept" \
            "bypassed_point buffer_output_point_inserted" "point_on_port_row buffered_net_no_point" \
            "port_row_unbuffered refused_rows_name_buffered_nets" "no_port_rows refused_rows_for_buffered_nets"; do
  set -- $case
  ALTER=$1 PREFIX=bad ports > "$work/check_ports_$1.log" 2>&1
  flagged port_check_flags_$1 "$work/check_ports_$1.log" bad_$2
done

# load rule
load() {
  run=$1 ratio=$2
  shift 2
  design=${run%%_*}
  (
    for setting in "$@"; do export "$setting"; done
    SETTINGS=$work/$design.settings INPUT_ODB=$work/$design.odb ODB=$work/out_$run/$design.odb \
      REPORT=$work/out_$run/$design.report RATIO=$ratio PREFIX=load_$run openroad_run "$here/check_load.tcl"
  ) > "$work/check_load_$run.log" 2>&1
  judge "$work/check_load_$run.log" $? load_checks_$run
}
load ports 0.5
load spread 0.5 EXPECT=moved NEGATIVE=1 \
  OTHER_ODB=$work/out_spread_loose/spread.odb OTHER_REPORT=$work/out_spread_loose/spread.report
load spread_loose 0.9
load spread_tight 0.02 EXPECT="refused overload"

# the tight run's report without its overload rows, whose buffers must then count as over the limit
if grep -q '^overload	' "$work/out_spread_tight/spread.report" 2>/dev/null; then
  grep -v '^overload	' "$work/out_spread_tight/spread.report" > "$work/unlisted.report"
  SETTINGS=$work/spread.settings INPUT_ODB=$work/spread.odb ODB=$work/out_spread_tight/spread.odb \
    REPORT=$work/unlisted.report RATIO=0.02 PREFIX=bad_unlisted openroad_run "$here/check_load.tcl" > "$work/check_load_unlisted.log" 2>&1
  flagged load_check_flags_unlisted_overload "$work/check_load_unlisted.log" bad_unlisted_within_limit
else
  fail load_check_flags_unlisted_overload "the spread_tight report has no overload row to take out"
fi

# an overload row for a scan-out buffer of the default run, which is within the limit
if [ -f "$work/out_spread/spread.report" ]; then
  awk '{ print } $0 == "== edits ==" { getline; print; print "overload\ttpi_scan_out_0\tadded" }' \
    "$work/out_spread/spread.report" > "$work/stale.report"
  SETTINGS=$work/spread.settings INPUT_ODB=$work/spread.odb ODB=$work/out_spread/spread.odb \
    REPORT=$work/stale.report RATIO=0.5 PREFIX=bad_stale openroad_run "$here/check_load.tcl" > "$work/check_load_stale.log" 2>&1
  flagged load_check_flags_stale_overload "$work/check_load_stale.log" bad_stale_overload_rows
else
  fail load_check_flags_stale_overload "no default spread run to alter"
fi

# bad load_ratio values: exit 2, one error line naming the key, out_dir untouched
bad() {
  name=$1 value=$2
  out=$work/bad_$name
  rm -rf "$out"
  if [ "$name" = zero ]; then
    # a folder that does not exist yet must not be created
    folder_state "$out" > "$work/bad_$name.before"
    nice -n 5 "$tool" insert -settings "$work/ports.settings" -set out_dir "$out" -set load_ratio "$value" \
      > "$work/bad_$name.log" 2>&1
  else
    mkdir -p "$out"
    echo "earlier database" > "$out/ports.odb"
    echo "== settings ==" > "$out/ports.report"
    { sed "s|^set out_dir .*|set out_dir $out|" "$work/ports.settings"; echo "set load_ratio $value"; } \
      > "$work/bad_$name.settings"
    folder_state "$out" > "$work/bad_$name.before"
    nice -n 5 "$tool" insert -settings "$work/bad_$name.settings" > "$work/bad_$name.log" 2>&1
  fi
  echo $? > "$work/bad_$name.status"
  folder_state "$out" > "$work/bad_$name.after"
  tclsh "$root/tests/tpi/checks.tcl" badrun -name load_ratio_$name -log "$work/bad_$name.log" \
    -status "$work/bad_$name.status" -before "$work/bad_$name.before" -after "$work/bad_$name.after" \
    -patterns {load_ratio} | tee -a "$results"
}
bad zero 0
bad negative -1
bad above_one 1.5
bad word abc

# the same judgement must fail on a good run and on a changed folder
if [ -f "$work/bad_negative.before" ]; then
  echo 0 > "$work/good.status"
  tclsh "$root/tests/tpi/checks.tcl" badrun -name good -log "$work/insert_ports.log" -status "$work/good.status" \
    -before "$work/bad_negative.before" -after "$work/bad_negative.before" -patterns {load_ratio} > "$work/good.judged" 2>&1
  flagged load_ratio_check_flags_good_run "$work/good.judged" bad_input_good
  echo "== settings == changed" > "$work/bad_negative/ports.report"
  folder_state "$work/bad_negative" > "$work/changed.after"
  tclsh "$root/tests/tpi/checks.tcl" badrun -name changed -log "$work/bad_negative.log" -status "$work/bad_negative.status" \
    -before "$work/bad_negative.before" -after "$work/changed.after" -patterns {load_ratio} > "$work/changed.judged" 2>&1
  if grep -q '^FAIL bad_input_changed:.*output folder changed' "$work/changed.judged"; then
    pass load_ratio_check_flags_changed_folder
  else
    fail load_ratio_check_flags_changed_folder "a changed output folder was not reported, see $work/changed.judged"
  fi
else
  fail load_ratio_check_flags_good_run "no bad-value run to compare with"
fi

# reorder after a clock tree, with links long enough to be isolated and a
# hold margin that makes it add delay cells
order=$work/order
fixture=$root/tests/cases/tpi/dev-edit
mkdir -p "$order"
rm -rf "$order/out" "$order/reorder"
if python3 "$fixture/gen_fixture.py" --flops 20 --chains 4 --top edt "$order/edt.v" &&
   NETLIST=$order/edt.v TOP=edt ODB=$order/edt.odb NETLIST_OUT=$order/edt_placed.v UTIL=65 \
   openroad_run "$fixture/place.tcl" > "$order/place.log" 2>&1; then
  pass load_order_place
else
  fail load_order_place "placement failed, see $order/place.log"
fi
order_slow=$(ls "$PLATFORM"/lib/NLDM/*RVT_SS*.lib* | grep -v -e SRAM -e FAKE | tr '\n' ' ')
order_fast=$(ls "$PLATFORM"/lib/NLDM/*RVT_FF*.lib* | grep -v -e SRAM -e FAKE -e 250407 | tr '\n' ' ')
cat > "$order/edt.settings" <<SETTINGS
set design edt
set odb $order/edt.odb
set verilog $order/edt_placed.v
set lef {$PLATFORM/lef/asap7_tech_1x_201209.lef $PLATFORM/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$order_slow}
set liberty_fast {$order_fast}
set sdc_func $fixture/func.sdc
set sdc_shift $fixture/shift.sdc
set sdc_capture $fixture/capture.sdc
set out_dir $order/out
set chains 4
set scan_clock core_clk
set capture_order {core_clk mem_clk cfg_clk}
set tpff_ratio 10
set threads 1
SETTINGS
sed -e "s|^set odb .*|set odb $order/edt_cts.odb|" -e "s|^set verilog .*|set verilog $order/edt_cts.v|" \
  -e "s|^set out_dir .*|set out_dir $order/reorder|" "$order/edt.settings" > "$order/edt_cts.settings"
echo "set scandef $order/out/edt.scandef" >> "$order/edt_cts.settings"

# A load_ratio small enough that lockup latches and TP-FFs break the rule at
# their first drive: each latch keeps its master behind a buffer of its own,
# and TP-FFs move along their row.
latch_ratio=0.03
rm -rf "$order/out_tight"
if nice -n 5 "$tool" insert -settings "$order/edt.settings" -set out_dir "$order/out_tight" -set load_ratio $latch_ratio \
     > "$order/insert_tight.log" 2>&1 && [ -f "$order/out_tight/edt.odb" ]; then
  pass load_latch_insert
  SETTINGS=$order/edt.settings INPUT_ODB=$order/edt.odb ODB=$order/out_tight/edt.odb \
    REPORT=$order/out_tight/edt.report RATIO=$latch_ratio PREFIX=latch EXPECT="buffered tpff" LATCH_NEGATIVE=1 \
    openroad_run "$here/check_load.tcl" > "$order/check_tight.log" 2>&1
  judge "$order/check_tight.log" $? latch_checks
else
  fail load_latch_insert "exit status $?: $(grep hahndorf-tpi: "$order/insert_tight.log" | head -1)"
fi

# A 1 um bound makes every link longer than 2 um a far one, and a 200 ps
# setup margin, above the slack of most flop outputs here, has them isolated
# while the scan inputs keep room for delay cells.
displacement=1.0
if nice -n 5 "$tool" insert -settings "$order/edt.settings" > "$order/insert.log" 2>&1 &&
   ODB=$order/out/edt.odb SDC=$fixture/func.sdc ODB_OUT=$order/edt_cts.odb NETLIST_OUT=$order/edt_cts.v \
   openroad_run "$root/tests/cases/tpi/dev-order/cts.tcl" > "$order/cts.log" 2>&1 &&
   nice -n 5 "$tool" reorder -stage cts -settings "$order/edt_cts.settings" -set max_displacement_um $displacement \
     -set hold_margin_ps 60 -set setup_margin_ps 200 > "$order/reorder.log" 2>&1 &&
   [ -f "$order/reorder/edt.cts.odb" ] && [ -f "$order/reorder/edt.cts.report" ]; then
  pass load_order_reorder
  SETTINGS=$order/edt_cts.settings INPUT_ODB=$order/edt_cts.odb ODB=$order/reorder/edt.cts.odb \
    REPORT=$order/reorder/edt.cts.report RATIO=0.5 DISPLACEMENT_UM=$displacement PREFIX=reorder NEGATIVE=1 \
    openroad_run "$here/check_reorder.tcl" > "$order/check.log" 2>&1
  judge "$order/check.log" $? reorder_checks
else
  fail load_order_reorder "insert, clock tree or reorder failed: $(cat "$order/insert.log" "$order/cts.log" "$order/reorder.log" 2>/dev/null | grep -E 'hahndorf-tpi:|ERROR' | head -1)"
fi

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "# dev-load: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
