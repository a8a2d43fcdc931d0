#!/usr/bin/env bash
# selection with one and with three rescoring processes on a three-lane match block, which
# must give the same outputs
set -u
cd "$(dirname "$0")/../.."
export PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/tpitests/lanes
cases=tests/cases/tpi
tool=${TPI_TOOL:-bin/hahndorf-tpi}
mkdir -p $work
results=$work/results.txt
: > $results

say() { echo "$1" | tee -a $results; }
pass() { say "PASS $1"; }
fail() { say "FAIL $1: $2"; }
finish() {
  grep -q '^FAIL ' $results && exit 1
  exit 0
}

for command in yosys openroad tclsh; do
  command -v $command > /dev/null || { fail threads_tools "$command is not on PATH"; finish; }
done

# fixture: synthesis, scan replacement with four chains, placement
lib=$PLATFORM/lib/NLDM
for group in SIMPLE AO OA INVBUF; do
  zcat $lib/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz > $work/${group}_ss.lib
done
cp $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $work/SEQ_ss.lib
cat > $work/synth.ys <<YS
read_liberty -lib $work/SEQ_ss.lib
read_verilog $cases/dev/scale.v
chparam -set LANES 3 tpiscale
synth -flatten -top tpiscale
dfflibmap -liberty $work/SEQ_ss.lib -dont_use *x4* -dont_use *ASRH*
abc -liberty $work/SIMPLE_ss.lib -liberty $work/AO_ss.lib -liberty $work/OA_ss.lib -liberty $work/INVBUF_ss.lib -dont_use *x1p* -dont_use *xp33*
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
setundef -zero
write_verilog -noattr -noexpr -nohex -nodec $work/synth.v
YS
rm -f $work/input.odb
# scanify.tcl knows the block as tpidev
if yosys -q -s $work/synth.ys > $work/synth.log 2>&1 &&
   sed 's/^module tpiscale(/module tpidev(/' $work/synth.v > $work/synth_dev.v &&
   tclsh $cases/dev/scanify.tcl $work/synth_dev.v $work/scan.v 4 &&
   sed 's/^module tpidev(/module tpiscale(/' $work/scan.v > $work/lanes.v &&
   VERILOG=$work/lanes.v TOP=tpiscale ODB=$work/input.odb \
     timeout 300 openroad -exit -no_init -no_splash tests/tpi/place.tcl > $work/place.log 2>&1 &&
   [ -f $work/input.odb ]; then
  pass place_lanes
else
  fail place_lanes "fixture not built, see $work/synth.log and $work/place.log"
  finish
fi
sed "s#@PLATFORM@#$PLATFORM#g" $cases/lanes.settings > $work/settings.tcl

for threads in 1 3; do
  out=$work/out_$threads
  rm -rf $out
  if timeout 900 $tool insert -settings $work/settings.tcl -set out_dir $out -set threads $threads \
       > $work/insert_$threads.log 2>&1; then
    pass insert_lanes_threads_$threads
  else
    fail insert_lanes_threads_$threads "exit status $?: $(grep -v '^\s*$' $work/insert_$threads.log | tail -1)"
  fi
done

# every output alike, the report apart from its settings, inputs and run times
same() {
  local a=$1 b=$2 differ=""
  for suffix in changes scandef v; do
    if [ ! -f $a/tpiscale.$suffix ] || [ ! -f $b/tpiscale.$suffix ]; then
      differ="$differ $suffix(missing)"
    elif ! cmp -s $a/tpiscale.$suffix $b/tpiscale.$suffix; then
      differ="$differ $suffix"
    fi
  done
  if [ ! -f $a/tpiscale.report ] || [ ! -f $b/tpiscale.report ]; then
    differ="$differ report(missing)"
  else
    local strip='/^== \(settings\|inputs\|runtime\) ==$/,/^$/d'
    grep -q '^== points ==$' $a/tpiscale.report || differ="$differ report(no points section)"
    cmp -s <(sed "$strip" $a/tpiscale.report) <(sed "$strip" $b/tpiscale.report) || differ="$differ report"
  fi
  echo $differ
}

differ=$(same $work/out_1 $work/out_3)
if [ -z "$differ" ]; then
  pass threads_same_outputs
else
  fail threads_same_outputs "one and three rescoring processes differ in:$differ"
fi

# the comparison is seen to fail on a change list altered in one line
rm -rf $work/altered
cp -r $work/out_1 $work/altered 2>/dev/null
if [ -f $work/altered/tpiscale.changes ]; then
  sed -i '$s/$/ /' $work/altered/tpiscale.changes
fi
if [ -n "$(same $work/out_1 $work/altered)" ]; then
  pass threads_same_outputs_selftest
else
  fail threads_same_outputs_selftest "an altered change list compares equal"
fi
finish
