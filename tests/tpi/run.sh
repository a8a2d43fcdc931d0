#!/usr/bin/env bash
# unit tests of hahndorf-tpi on small placed fixtures, one PASS or FAIL line per test
set -u
cd "$(dirname "$0")/../.."
export PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/tpitests
cases=tests/cases/tpi
here=tests/tpi
jobs=${TPI_TEST_JOBS:-3}
# TPI_HOME may point the tool runs at another copy of the tool
tpi=${TPI_HOME:-.}/bin/hahndorf-tpi
mkdir -p $work/runs $work/checks
results=$work/results.txt
: > $results

say() { echo "$1" | tee -a $results; }
pass() { say "PASS $1"; }
fail() { say "FAIL $1: $2"; }
show() { [ -f "$1" ] && grep -E '^(PASS|FAIL|#) ' "$1" | tee -a $results; }

pids=()
spawn() {
  "$@" &
  pids+=($!)
  while true; do
    local alive=()
    for pid in "${pids[@]}"; do
      kill -0 $pid 2>/dev/null && alive+=($pid)
    done
    pids=("${alive[@]}")
    [ ${#pids[@]} -lt $jobs ] && break
    wait -n "${pids[@]}"
  done
}
drain() {
  for pid in "${pids[@]}"; do
    wait $pid
  done
  pids=()
}

# tools
for tool in openroad yosys iverilog vvp tclsh cmake; do
  command -v $tool >/dev/null || fail tools "$tool is not on PATH"
done

# self-test of every check on known good and bad inputs, in the background; the mutation
# check skips it when the fault lies outside these tests
rm -f $work/selftest.out
if [ -z "${TPI_SKIP_SELFTEST:-}" ]; then
  ( tclsh $here/selftest.tcl $work/selftest > $work/selftest.out 2>&1 ) &
  selftest_pid=$!
fi

# one and three rescoring processes must select alike, in the background too
rm -f $work/threads.out
( $here/threads.sh > $work/threads.out 2>&1 ) &
threads_pid=$!

# fixtures
tclsh $cases/fixtures.tcl kinds $work/kinds.v.new && mv $work/kinds.v.new $work/kinds.v
tclsh $cases/fixtures.tcl twoclk $work/twoclk.v.new && mv $work/twoclk.v.new $work/twoclk.v
tclsh $cases/fixtures.tcl syncdt $work/syncdt.v.new && mv $work/syncdt.v.new $work/syncdt.v
tclsh $cases/fixtures.tcl edges $work/edges.v.new && mv $work/edges.v.new $work/edges.v
tclsh $cases/fixtures.tcl macro $work/macro.v.new && mv $work/macro.v.new $work/macro.v
mkdir -p $work/gen
cp $work/kinds.v $work/twoclk.v $work/syncdt.v $work/edges.v $work/macro.v $work/gen/

place() {
  local name=$1 top=$2 verilog=$3 nets=$4 cells=$5 macro=${6:-}
  local dir=$work/$name
  mkdir -p $dir
  sed "s#@PLATFORM@#$PLATFORM#g" $cases/$name.settings > $dir/settings.tcl
  local stamp
  stamp="$(cat $verilog $here/place.tcl | md5sum | cut -c1-32) $nets $cells $macro"
  if [ -f $dir/input.odb ] && [ "$(cat $dir/place.stamp 2>/dev/null)" = "$stamp" ]; then
    echo 0 > $dir/place.status
    return
  fi
  rm -f $dir/input.odb $dir/place.stamp
  VERILOG=$verilog TOP=$top ODB=$dir/input.odb DONT_TOUCH_NETS="$nets" DONT_TOUCH_CELLS="$cells" MACRO="$macro" \
    timeout 300 openroad -exit -no_init -no_splash $here/place.tcl > $dir/place.log 2>&1
  local status=$?
  echo $status > $dir/place.status
  [ $status -eq 0 ] && [ -f $dir/input.odb ] && echo "$stamp" > $dir/place.stamp
}

# the first four trees are dont_touch, so only the inverter or buffer after them can take a point
trees=""
for k in 1 2 3 4; do
  op=$([ $((k % 2)) = 1 ] && echo or || echo and)
  trees="$trees k${k}_root k${k}_${op}0 k${k}_${op}1 k${k}_${op}2 k${k}_${op}3"
done
spawn place kinds kinds $work/gen/kinds.v "" "$trees"
spawn place twoclk twoclk $work/gen/twoclk.v "" ""
spawn place edges edges $work/gen/edges.v "" ""
spawn place macro macro $work/gen/macro.v "" "" "ram 4 8"
spawn place syncdt syncdt $work/gen/syncdt.v "dt_n" ""
spawn place gated gated $cases/gated.v "" ""
spawn place halfcycle halfcycle $cases/halfcycle.v "" ""
spawn place noscan noscan $cases/noscan.v "" ""
spawn place tiny tiny $cases/tiny.v "" ""
drain
for name in kinds twoclk edges macro syncdt gated halfcycle noscan tiny; do
  if [ "$(cat $work/$name/place.status 2>/dev/null)" = 0 ] && [ -f $work/$name/input.odb ]; then
    pass place_$name
  else
    fail place_$name "placement failed, see $work/$name/place.log"
  fi
done

# tool runs
inserts="kinds twoclk edges macro syncdt gated"
tool() {
  local name=$1 settings=$2 step=$3 out=$4
  shift 4
  local dir=$work/runs/$name
  rm -rf $dir
  mkdir -p $dir
  local args=()
  while [ $# -gt 1 ]; do
    args+=(-set "$1" "$2")
    shift 2
  done
  timeout 600 $tpi $step -settings $settings -set out_dir $out "${args[@]}" > $dir/log 2>&1
  echo $? > $dir/status
}

# bad input: the output folder holds an earlier run's files, which must stay as they were
bad() {
  local name=$1 settings=$2
  shift 2
  local dir=$work/runs/bad_$name
  local out=$work/bad/$name
  rm -rf $out
  mkdir -p $out $dir
  echo "earlier database" > $out/$(basename $settings .tcl).odb
  echo "== settings ==" > $out/earlier.report
  tclsh $here/checks.tcl sums -name sums -folder $out > $work/bad/$name.before
  tool bad_$name $settings insert $out "$@"
  tclsh $here/checks.tcl sums -name sums -folder $out > $work/bad/$name.after
}

session() {
  local name=$1 query=$2 settings=$3 overrides=$4 nets=$5
  TPI_QUERY=$query TPI_SETTINGS=$settings TPI_OVERRIDES="$overrides" TPI_NETS="$nets" TPI_OUT=$work/runs/$name.session \
    timeout 300 openroad -exit -no_init -no_splash $here/session.tcl > $work/runs/$name.log 2>&1
}

fsim_halfcycle() {
  local dir=$work/fsim_halfcycle
  rm -rf $dir
  local fsim=${TPI_FSIM:-$work/fsim/fsim}
  if [ -z "${TPI_FSIM:-}" ]; then
    if [ ! -f fsim/CMakeLists.txt ]; then
      echo "fsim/CMakeLists.txt is missing" > $work/fsim.error
      return
    fi
    if ! { cmake -S fsim -B $work/fsim -DCMAKE_BUILD_TYPE=Release > $work/fsim_build.log 2>&1 &&
           cmake --build $work/fsim -j $jobs >> $work/fsim_build.log 2>&1; }; then
      echo "fault simulator does not build, see $work/fsim_build.log" > $work/fsim.error
      return
    fi
  fi
  local libs
  libs=$(ls $PLATFORM/lib/NLDM/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_SS_nldm_2*.lib.gz $PLATFORM/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib)
  if ! timeout 300 $fsim -netlist $cases/halfcycle.v -liberty $libs -top halfcycle \
       -settings $work/halfcycle/settings.tcl -patterns 2000 -faults 1 -unload_patterns 2000 -threads 1 \
       -out $dir > $work/fsim_run.log 2>&1; then
    echo "fault simulator run failed: $(tail -1 $work/fsim_run.log)" > $work/fsim.error
    return
  fi
  rm -f $work/fsim.error
}

# the route stage's ECO route with the router replaced, on a placed copy of tiny
eco() {
  tests/cases/tpi/dev-eco/run.sh > $work/eco.out 2>&1
  echo $? > $work/eco.status
}

# port and load rules of insert and reorder on fixtures of their own
load() {
  tests/cases/tpi/dev-load/run.sh > $work/load.out 2>&1
  echo $? > $work/load.status
}

rm -f $work/fsim.error $work/eco.out $work/eco.status $work/load.out $work/load.status
spawn fsim_halfcycle
spawn eco
spawn load
for name in $inserts; do
  spawn tool insert_$name $work/$name/settings.tcl insert $work/$name/out
done
spawn session shift_gated shift_endpoints $work/gated/settings.tcl "hold_margin_ps 1000000" ""
spawn session cop_halfcycle cop $work/halfcycle/settings.tcl "" "half_d r1_d f2_d"

# bad-input cases of the specification's input checks
g=$work/gated/settings.tcl
mkdir -p $work/bad
sed '/^set design /d' $g > $work/bad/missing_key.tcl
{ cat $g; echo "set chainz 2"; } > $work/bad/unknown_key.tcl
{ cat $g; echo "exec touch $work/bad/exec_ran"; } > $work/bad/command.tcl
rm -f $work/bad/exec_ran
sed -e 's/^  XOR2x1_ASAP7_75t_R u2_mix /  XNOR2x1_ASAP7_75t_R u2_mix /' $cases/gated.v > $work/bad/master.v
sed -e 's/u2_mix (.A(u3_qn)/u2_mix (.A(u4_qn)/' $cases/gated.v > $work/bad/connection.v
sed -e '/ g3_mix /d' $cases/gated.v > $work/bad/missing_cell.v
simple=$PLATFORM/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
zcat $simple | awk '/cell \(XOR2x1_ASAP7_75t_R\)/ { inside = 1 } inside && /function : "\(A \* !B\) \+ \(!A \* B\)"/ { sub(/\(!A \* B\)"/, "(!A * B\""); inside = 0 } { print }' \
  | gzip > $work/bad/simple_bad_function.lib.gz
slow_bad=$(sed -n 's/^set liberty_slow {\(.*\)}$/\1/p' $g | sed "s#$simple#$work/bad/simple_bad_function.lib.gz#")
slow_lvt="$(sed -n 's/^set liberty_slow {\(.*\)}$/\1/p' $g) $PLATFORM/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
t=$work/twoclk/settings.tcl

spawn bad unknown_key $work/bad/unknown_key.tcl
spawn bad missing_key $work/bad/missing_key.tcl
spawn bad malformed_key $g chains two
spawn bad settings_command $work/bad/command.tcl
spawn bad missing_file $g verilog $cases/missing.v
spawn bad no_scan_equivalent $work/noscan/settings.tcl
spawn bad unparsable_function $g liberty_slow "$slow_bad"
spawn bad flavour_without_lef $g liberty_slow "$slow_lvt"
spawn bad unclocked_in_shift $t sdc_shift $cases/two_clocks_virtual_clk_b.shift.sdc
spawn bad capture_order_clock $t capture_order "clk_a clk_b clk_c"
spawn bad scan_clock_missing $t scan_clock clk_c
spawn bad too_many_chains $work/tiny/settings.tcl
spawn bad missing_scan_port $g chains 3
spawn bad netlist_master $g verilog $work/bad/master.v
spawn bad netlist_connection $g verilog $work/bad/connection.v
spawn bad netlist_missing_cell $g verilog $work/bad/missing_cell.v
spawn bad scandef_unknown_instance $g scandef $cases/gated_unknown.scandef
spawn bad scandef_wrong_chain $g scandef $cases/gated_moved.scandef
spawn tool scandef_given_gated $g insert $work/scandef_given scandef $cases/gated.scandef
rm -rf $work/check_step
spawn tool check_step_gated $g check $work/check_step
drain

# inserts
declare -A ok
for name in $inserts; do
  status=$(cat $work/runs/insert_$name/status 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    pass insert_$name
    ok[$name]=1
  else
    fail insert_$name "exit status $status: $(grep -v '^\s*$' $work/runs/insert_$name/log 2>/dev/null | tail -1)"
    ok[$name]=0
  fi
done
status=$(cat $work/runs/scandef_given_gated/status 2>/dev/null || echo none)
if [ "$status" = 0 ]; then
  pass scandef_given_gated
else
  fail scandef_given_gated "insert with the stock chains' own SCANDEF exits $status: $(grep -v '^\s*$' $work/runs/scandef_given_gated/log | tail -1)"
fi

# check writes the report alone
status=$(cat $work/runs/check_step_gated/status 2>/dev/null || echo none)
written=$(ls -1 $work/check_step 2>/dev/null | tr '\n' ' ')
if [ "$status" != 0 ]; then
  fail check_step_gated "check exits $status: $(grep -v '^\s*$' $work/runs/check_step_gated/log | tail -1)"
elif [ "$(ls -1 $work/check_step | wc -l)" != 1 ] || ! ls $work/check_step | grep -q report; then
  fail check_step_gated "check wrote '$written', only a report expected"
else
  pass check_step_gated
fi

output() {
  local dir=$1 kind=$2 found
  case $kind in
    odb) found=$(ls -1 $dir/*.odb 2>/dev/null) ;;
    verilog) found=$(ls -1 $dir/*.v 2>/dev/null) ;;
    scandef) found=$(ls -1 $dir/*.scandef $dir/*.def 2>/dev/null) ;;
    changes) found=$(ls -1 $dir/*changes* 2>/dev/null) ;;
    report) found=$(ls -1 $dir/*report* 2>/dev/null) ;;
  esac
  [ "$(echo "$found" | grep -c .)" = 1 ] && echo "$found"
}

for name in $inserts; do
  out=$work/$name/out
  missing=""
  for kind in odb verilog scandef changes report; do
    [ -n "$(output $out $kind)" ] || missing="$missing $kind"
  done
  if [ -z "$missing" ]; then
    pass outputs_$name
  else
    fail outputs_$name "no single output for:$missing in $out"
  fi
done

# second wave: read-back of the tool's own outputs, database contents as Verilog and cell boxes
cat > $work/dump_boxes.tcl <<TCL
source $here/dump.tcl
source $here/lib.tcl
tpitest::write_boxes \$block \$env(DUMP_BOXES)
TCL
dump() {
  local name=$1 odb=$2 report=$3
  mkdir -p $work/checks/$name
  DUMP_ODB=$odb DUMP_VERILOG=$work/checks/$name/database.v DUMP_BOXES=$work/checks/$name/boxes.txt \
    timeout 300 openroad -exit -no_init -no_splash $work/dump_boxes.tcl > $work/runs/dump_$name.log 2>&1
  [ -n "$report" ] && LOADS_ODB=$odb LOADS_REPORT=$report LOADS_OUT=$work/checks/$name/loads.txt \
    timeout 300 openroad -exit -no_init -no_splash $here/loads.tcl > $work/runs/loads_$name.log 2>&1
}
for name in $inserts; do
  rm -f $work/checks/$name/database.v $work/checks/$name/boxes.txt $work/checks/$name/loads.txt
  odb=$(output $work/$name/out odb)
  [ -n "$odb" ] && spawn dump $name $odb "$(output $work/$name/out report)"
done
odb=$(output $work/twoclk/out odb)
v=$(output $work/twoclk/out verilog)
def=$(output $work/twoclk/out scandef)
# the tool's functional timing of its own result, through the control gates
kinds_odb=$(output $work/kinds/out odb)
kinds_v=$(output $work/kinds/out verilog)
rm -f $work/runs/functional_kinds.session
if [ -n "$kinds_odb" ] && [ -n "$kinds_v" ]; then
  spawn session functional_kinds functional_test_paths $work/kinds/settings.tcl \
    "odb $kinds_odb verilog $kinds_v out_dir $work/session_scratch" ""
fi

rm -rf $work/readback_twoclk
if [ -n "$odb" ] && [ -n "$v" ] && [ -n "$def" ]; then
  spawn tool readback_twoclk $t check $work/readback_twoclk odb $odb verilog $v scandef $def
fi
drain

if [ -n "$odb" ] && [ -n "$v" ] && [ -n "$def" ]; then
  status=$(cat $work/runs/readback_twoclk/status 2>/dev/null || echo none)
  if [ "$status" = 0 ] && ! ls $work/readback_twoclk 2>/dev/null | grep -q report; then
    fail scandef_readback_twoclk "check on the tool's own outputs exits 0 but writes no report"
  elif [ "$status" = 0 ]; then
    pass scandef_readback_twoclk
  else
    fail scandef_readback_twoclk "check on the tool's own outputs and SCANDEF exits $status: $(grep -v '^\s*$' $work/runs/readback_twoclk/log | tail -1)"
  fi
else
  fail scandef_readback_twoclk "insert left no database, netlist and SCANDEF to read back"
fi

# checks on each insert; the database, which the flow carries on, is judged through its own
# dump, and the written netlist is compared with it
check_case() {
  local name=$1 out=$work/$1/out dir=$work/checks/$1
  local s=$work/$1/settings.tcl
  local gold
  gold=$(sed -n 's/^set verilog //p' $s)
  local v def changes report db=$dir/database.v
  v=$(output $out verilog); def=$(output $out scandef); changes=$(output $out changes); report=$(output $out report)
  [ -f $db ] || db=$out/NO_DATABASE_READ.v
  mkdir -p $dir
  {
    tclsh $here/checks.tcl chains -name $name -settings $s -netlist $db -work $dir/chains \
      -scandef "${def:-$out/NO_SCANDEF_WRITTEN.scandef}" -report "${report:-$out/NO_REPORT_WRITTEN.report}"
    tclsh $here/checks.tcl report -name $name -report "${report:-$out/NO_REPORT_WRITTEN.report}"
    tclsh $here/checks.tcl changes -name $name -changes "${changes:-$out/NO_CHANGE_LIST_WRITTEN.changes}" -settings $s -netlist $db -work $dir/changes
    tclsh $here/checks.tcl budget -name $name -settings $s -gold $gold -gate $db -report "${report:-$out/NO_REPORT_WRITTEN.report}" -work $dir/budget
    tclsh $here/checks.tcl same_netlist -name $name -settings $s -a "${v:-$out/NO_NETLIST_WRITTEN.v}" -b $db -work $dir/same
    tclsh $here/checks.tcl scan_out -name $name -settings $s -netlist "${v:-$out/NO_NETLIST_WRITTEN.v}" \
      -scandef "${def:-$out/NO_SCANDEF_WRITTEN.scandef}" -report "${report:-$out/NO_REPORT_WRITTEN.report}" \
      -boxes $dir/boxes.txt -loads $dir/loads.txt -work $dir/scan_out
    tclsh $here/flush.tcl -name $name -settings $s -netlist $db -work $dir/flush
    if [ -x tests/bench/chain_bench.sh ]; then
      tests/bench/chain_bench.sh $db $s --out $dir/bench --name bench_$name --no-rtl
    else
      echo "FAIL bench_$name: tests/bench/chain_bench.sh is missing"
    fi
  } > $dir/structure.out 2>&1
  if [ "$name" = kinds ] || [ "$name" = syncdt ]; then
    tclsh $here/equiv.tcl -name $name -settings $s -gold $gold -gate $db -work $dir/equiv -report "${report:-$out/NO_REPORT_WRITTEN.report}" > $dir/equiv.out 2>&1
  elif [ "$name" = macro ]; then
    {
      tclsh $here/equiv.tcl -name $name -settings $s -gold $gold -gate $db -work $dir/equiv -unknown 'fakeram*' \
        -report "${report:-$out/NO_REPORT_WRITTEN.report}" -checks observe
      tclsh $here/checks.tcl macro_inputs -name $name -settings $s -gold $gold -report "${report:-$out/NO_REPORT_WRITTEN.report}" \
        -observed chip_enable -work $dir/macro_inputs
    } > $dir/equiv.out 2>&1
  else
    tclsh $here/equiv.tcl -name $name -settings $s -gold $gold -gate $db -work $dir/equiv > $dir/equiv.out 2>&1
  fi
  if [ "$name" = syncdt ]; then
    {
      tclsh $here/checks.tcl untouched -name $name -settings $s -gold $gold -gate $db -report "${report:-$out/NO_REPORT_WRITTEN.report}" \
        -changes "${changes:-$out/NO_CHANGE_LIST_WRITTEN.changes}" -nets dt_n -sync "sync1 sync2" -work $dir/untouched
      tclsh $here/checks.tcl sync_fanin -name $name -settings $s -gold $gold -gate $db -report "${report:-$out/NO_REPORT_WRITTEN.report}" \
        -first sync1 -second sync2 -work $dir/fanin
      tclsh $here/checks.tcl crossing_fanout -name $name -settings $s -gold $gold -gate $db -report "${report:-$out/NO_REPORT_WRITTEN.report}" \
        -crossing mode_b -work $dir/crossing
    } > $dir/untouched.out 2>&1
  fi
}
for name in $inserts; do
  spawn check_case $name
done
drain

for name in $inserts; do
  show $work/checks/$name/structure.out
  show $work/checks/$name/equiv.out
done
show $work/checks/syncdt/untouched.out
grep -q '^\(PASS\|FAIL\) untouched_fanin_syncdt' $work/checks/syncdt/untouched.out 2>/dev/null ||
  fail untouched_fanin_syncdt "the check printed no result, see $work/checks/syncdt/untouched.out"
grep -q '^\(PASS\|FAIL\) crossing_fanout_syncdt' $work/checks/syncdt/untouched.out 2>/dev/null ||
  fail crossing_fanout_syncdt "the check printed no result, see $work/checks/syncdt/untouched.out"
for name in $inserts; do
  grep -q "^\(PASS\|FAIL\) scan_out_$name" $work/checks/$name/structure.out 2>/dev/null ||
    fail scan_out_$name "the check printed no result, see $work/checks/$name/structure.out"
done

# altered scan-out inputs made from the twoclk outputs, which the checks must report, or pass where the report explains them
flagged() {
  local name=$1 log=$2 pattern=$3
  if grep -Eq "$pattern" $log; then
    pass $name
  else
    fail $name "the check did not report it, see $log"
  fi
}
bad_out=$work/bad_scan_out
rm -rf $bad_out
mkdir -p $bad_out
out=$work/twoclk/out
s=$work/twoclk/settings.tcl
v=$(output $out verilog); def=$(output $out scandef); changes=$(output $out changes); report=$(output $out report)

boxes=$work/checks/twoclk/boxes.txt
loads=$work/checks/twoclk/loads.txt
# scan_out check of altered inputs: LOG NETLIST REPORT LOADS [BOXES]
bad_scan_out() {
  tclsh $here/checks.tcl scan_out -name bad -settings $s -netlist "$2" -scandef "$def" -report "$3" \
    -loads "$4" -boxes "${5:-$boxes}" -work $bad_out/check > $bad_out/$1.log 2>&1
}
accepted() {
  if grep -q '^PASS scan_out_bad$' $2; then
    pass $1
  else
    fail $1 "the check refused it, see $2"
  fi
}
# a copy of a report with one more row in its edits section: REPORT ROW COPY
with_edit() {
  awk -v row="$2" '{ print } $0 == "== edits ==" { getline; print; print row }' "$1" > "$3"
}

# scan-out buffer taken out and its port put back on the flop; prints the buffer, port and master
if [ -n "$v" ] && [ -n "$report" ] && taken=$(tclsh /dev/stdin $v $bad_out/twoclk.v <<'TCL'
lassign $argv from to
set channel [open $from]
set text [read $channel]
close $channel
if {![regexp {\n\s*(BUFx\d+\S*) (tpi_scan_out_\d+) \(([^;]*)\);} $text statement master inst pins] ||
    ![regexp {\.A\(([^()]+)\)} $pins -> flop_net] || ![regexp {\.Y\(([^()]+)\)} $pins -> port_net]} {
  puts stderr "no scan-out buffer in $from"
  exit 1
}
set port ""
foreach {- lhs rhs} [regexp -all -inline -line {^\s*assign (\S+) = (\S+);$} $text] {
  if {$rhs eq $port_net} { set port $lhs }
}
if {$port eq ""} {
  puts stderr "$inst in $from drives no assigned port"
  exit 1
}
set text [string map [list $statement "" "= $port_net;" "= $flop_net;"] $text]
set channel [open $to w]
puts -nonewline $channel $text
close $channel
puts "$inst $port $master"
TCL
); then
  read -r buffer port master <<< "$taken"
  bad_scan_out unbuffered $bad_out/twoclk.v "$report" $loads
  flagged scan_out_flags_unbuffered $bad_out/unbuffered.log '^FAIL scan_out_bad: .*drives scan_out\[[0-9]+\] with no scan-out buffer'
  flagged scan_out_flags_port_on_flop $bad_out/unbuffered.log '^FAIL scan_out_bad: .*port scan_out\[[0-9]+\] is on the QN net'

  # the same netlist with an unbuffered row for the port, and that row beside the buffer
  with_edit "$report" "unbuffered\t$port\tno legal site for a scan-out buffer" $bad_out/unbuffered.report
  bad_scan_out unbuffered_row $bad_out/twoclk.v $bad_out/unbuffered.report $loads
  accepted scan_out_accepts_unbuffered_row $bad_out/unbuffered_row.log
  bad_scan_out row_on_buffer "$v" $bad_out/unbuffered.report $loads
  flagged scan_out_flags_unbuffered_row_on_buffer $bad_out/row_on_buffer.log \
    '^FAIL scan_out_bad: .*unbuffered row for scan_out\[[0-9]+\], which no tail flop drives directly'

  # a thousand times the measured load, on the buffer as sized and at the end of the row
  awk '{ $4 *= 1000; $5 *= 1000; print }' $loads > $bad_out/heavy.loads
  sed "s/\b$master $buffer /${master/BUFx[0-9]/BUFx8} $buffer /" "$v" > $bad_out/largest.v
  with_edit "$report" "overload\t$buffer\t$buffer/Y load above the limit on ${master/BUFx[0-9]/BUFx8}" $bad_out/overload.report
  bad_scan_out heavy "$v" "$report" $bad_out/heavy.loads
  flagged scan_out_flags_overload_unlisted $bad_out/heavy.log '^FAIL scan_out_bad: .*tpi_scan_out_[0-9]+ \(BUFx[0-9]\S*\) carries .* with no overload row'
  if [ "${master%%_*}" = BUFx8 ]; then
    fail scan_out_flags_overload_below_end "$buffer is already $master"
  else
    flagged scan_out_flags_overload_below_end $bad_out/heavy.log '^FAIL scan_out_bad: .*carries .* and is not at the end of the BUF row'
  fi
  bad_scan_out heavy_listed $bad_out/largest.v $bad_out/overload.report $bad_out/heavy.loads
  accepted scan_out_accepts_overload_row $bad_out/heavy_listed.log

  # the largest drive on the measured load, and an overload row for it
  bad_scan_out oversized $bad_out/largest.v "$report" $loads
  flagged scan_out_flags_oversized $bad_out/oversized.log '^FAIL scan_out_bad: .*tpi_scan_out_[0-9]+ is BUFx8\S*, but BUFx4\S* would carry'
  bad_scan_out stale_overload "$v" $bad_out/overload.report $loads
  flagged scan_out_flags_stale_overload $bad_out/stale_overload.log '^FAIL scan_out_bad: .*overload row for tpi_scan_out_[0-9]+, which carries [0-9.]+ fF, within the limit'
else
  for test in flags_unbuffered flags_port_on_flop accepts_unbuffered_row flags_unbuffered_row_on_buffer flags_overload_unlisted \
              flags_overload_below_end accepts_overload_row flags_oversized flags_stale_overload; do
    fail scan_out_$test "no twoclk netlist and report with a scan-out buffer to alter"
  done
fi

# scan-out buffers 100 um away in the boxes
awk '$1 ~ /^tpi_scan_out_/ { $2 += 100; $4 += 100 } { print }' $boxes > $bad_out/far_boxes.txt 2>/dev/null
bad_scan_out far "$v" "$report" $loads $bad_out/far_boxes.txt
flagged scan_out_flags_far_buffer $bad_out/far.log '^FAIL scan_out_bad: .*tpi_scan_out_[0-9]+ is [0-9.]+ um from [^ ]+, more than'

# scan_out lines with a site, without a chain, and left out
if [ -n "$changes" ] && grep -q '^op scan_out ' $changes; then
  sed '/^op scan_out /s/$/ site {support {} fanout {} states {} values {}}/' $changes > $bad_out/site.changes
  sed '/^op scan_out /s/ chain [0-9]*//' $changes > $bad_out/no_chain.changes
  grep -v '^op scan_out ' $changes > $bad_out/missing.changes
  for kind in site no_chain missing; do
    tclsh $here/checks.tcl changes -name bad -changes $bad_out/$kind.changes -settings $s \
      -netlist $work/checks/twoclk/database.v -work $bad_out/check > $bad_out/$kind.log 2>&1
  done
  flagged changes_flags_scan_out_site $bad_out/site.log '^FAIL changes_format_bad: .*scan_out with a site'
  flagged changes_flags_scan_out_no_chain $bad_out/no_chain.log '^FAIL changes_format_bad: .*scan_out without chain'
  flagged changes_flags_scan_out_missing $bad_out/missing.log '^FAIL changes_format_bad: .*0 scan_out lines for [1-9]'
else
  for kind in site no_chain missing; do
    fail changes_flags_scan_out_$kind "no scan_out line in the twoclk change list to alter"
  done
fi

# every launch and receive edge pair across two clocks that the stitching rules allow
pairs=$(cat $work/checks/twoclk/flush/pairs $work/checks/edges/flush/pairs 2>/dev/null | sort -u | tr '\n' ' ')
missing=""
for pair in fall/fall fall/rise rise/rise; do
  case " $pairs " in *" $pair "*) ;; *) missing="$missing $pair" ;; esac
done
if [ -n "$missing" ]; then
  fail flush_edge_pairs "no passing flush crosses clocks with launch/receive edges$missing (flushed: ${pairs:-none})"
elif [ -n "$(grep -h '^FAIL flush_\(twoclk\|edges\)' $work/checks/twoclk/structure.out $work/checks/edges/structure.out)" ]; then
  fail flush_edge_pairs "a flush of the two-clock cases failed"
else
  pass flush_edge_pairs
fi

# one proved point of each control-point kind
for kind in inv_nand2_c1 inv_nor2_c0 buf_and2_c0 buf_or2_c1 inserted_and2_c0 inserted_or2_c1; do
  table=$work/checks/kinds/equiv/kinds.tsv
  if [ -f $table ] && grep -q "^$kind	" $table; then
    pass cp_kind_$kind
  else
    found=$( [ -f $table ] && cut -f1 $table | sort | uniq -c | tr -s ' ' | tr '\n' ',' )
    fail cp_kind_$kind "no point of this kind proved in the kinds fixture (proved: ${found:-none})"
  fi
done

# functional mode holds test_mode at 0, so no path runs through a control gate
if [ -f $work/runs/functional_kinds.session ]; then
  tclsh $here/checks.tcl untimed -name kinds -session $work/runs/functional_kinds.session | tee -a $results
else
  fail functional_test_paths_kinds "no session on the inserted kinds database"
fi

# shift-mode timing behind a clock gate, and capture-aware probabilities
tclsh $here/checks.tcl endpoints -name gated -session $work/runs/shift_gated.session \
  -expect "g0/SI g1/SI g2/SI g3/SI" -also "u1/SI" | tee -a $results
if [ -f $work/fsim.error ]; then
  fail cop_halfcycle "$(cat $work/fsim.error)"
else
  tclsh $here/checks.tcl cop -name halfcycle -session $work/runs/cop_halfcycle.session -fsim $work/fsim_halfcycle \
    -sites "half_d f1 0.8789 r1_d r1 0.0625 f2_d f2 0.5" | tee -a $results
fi

# bad inputs
while read -r name patterns; do
  tclsh $here/checks.tcl badrun -name $name -log $work/runs/bad_$name/log -status $work/runs/bad_$name/status \
    -before $work/bad/$name.before -after $work/bad/$name.after -patterns "$patterns" | tee -a $results
done <<'EOF'
unknown_key {chainz}
missing_key {\mdesign\M}
malformed_key {\mchains\M}
settings_command {exec|command}
missing_file {tests/cases/tpi/missing\.v}
no_scan_equivalent {DFFASRHQNx1_ASAP7_75t_R} {\mu3\M}
unparsable_function {XOR2x1_ASAP7_75t_R} {\mY\M}
flavour_without_lef {\mLVT\M} {_ASAP7_75t_L\M}
unclocked_in_shift {shift} {\mb[rf]\d\M}
capture_order_clock {clk_c}
scan_clock_missing {clk_c}
too_many_chains {\m3\M} {\m2\M}
missing_scan_port {scan_(in|out)\[2\]}
netlist_master {\mu2_mix\M}
netlist_connection {\mu2_mix\M}
netlist_missing_cell {\mg3_mix\M}
scandef_unknown_instance {chain1_seg0|chain 1\M|chain1\M} {\mg9\M}
scandef_wrong_chain {chain} {\mg0\M}
EOF
show $work/eco.out
eco_status=$(cat $work/eco.status 2>/dev/null || echo none)
if ! grep -q '^PASS eco_' $work/eco.out 2>/dev/null; then
  fail eco "the ECO route checks passed nothing (exit status $eco_status), see $work/eco.out"
elif [ "$eco_status" != 0 ] && ! grep -q '^FAIL ' $work/eco.out; then
  fail eco "exit status $eco_status with no check failed, see $work/eco.out"
fi
show $work/load.out
load_status=$(cat $work/load.status 2>/dev/null || echo none)
if ! grep -q '^PASS ' $work/load.out 2>/dev/null; then
  fail load "the port and load checks passed nothing (exit status $load_status), see $work/load.out"
elif [ "$load_status" != 0 ] && ! grep -q '^FAIL ' $work/load.out; then
  fail load "exit status $load_status with no check failed, see $work/load.out"
fi

if [ -e $work/bad/exec_ran ]; then
  fail settings_sandbox "a settings file ran exec"
else
  pass settings_sandbox
fi

if [ -z "${TPI_SKIP_SELFTEST:-}" ]; then
  wait $selftest_pid
  show $work/selftest.out
  grep -q '^PASS selftest' $work/selftest.out || fail selftest "self-test printed no result, see $work/selftest.out"
fi

wait $threads_pid
threads_status=$?
show $work/threads.out
grep -q '^PASS threads_same_outputs' $work/threads.out || fail threads "the rescoring-process comparison printed no result (exit status $threads_status), see $work/threads.out"

passed=$(grep -c '^PASS ' $results)
failed=$(grep -c '^FAIL ' $results)
echo "# tests/tpi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
