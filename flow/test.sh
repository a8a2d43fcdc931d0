#!/usr/bin/env bash
# flow checks for CI: the freeze, the reduced block through the stock flow, and
# the proof behind the shift SDC's D-pin exception, each also on a planted fault
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
scratch=$root/build/flow/test
mkdir -p "$scratch"
status=0
fail() { echo "FAIL $1: $2"; status=1; }

"$here/test_frozen.sh" || status=1

# margins: losses of 2, 4, 6 and 8 ps give a 95th percentile of 8, so 10 ps
printf 'endpoint\tsetup_ps\thold_ps\na\t10\t5\nb\t20\t5\nc\t30\t5\nd\t40\t5\ne\t500\t5\n' > "$scratch/placed.tsv"
printf 'endpoint\tsetup_ps\thold_ps\na\t8\t5\nb\t16\t5\nc\t24\t5\nd\t32\t5\ne\t400\t5\n' > "$scratch/routed.tsv"
result=$("$here/margins.tcl" setup "$scratch/placed.tsv" "$scratch/routed.tsv" 95 100 2>&1)
if [[ $result == *"endpoints 4 "*"margin_ps 10" ]]; then
  echo "PASS margins.setup"
else
  fail margins.setup "got: $result"
fi
cut -f1,3 "$scratch/routed.tsv" > "$scratch/no_setup.tsv"
if "$here/margins.tcl" setup "$scratch/placed.tsv" "$scratch/no_setup.tsv" 95 > /dev/null 2>&1; then
  fail margins.missing_column "a file without setup_ps gave a margin"
else
  echo "PASS margins.missing_column"
fi

# noise: global-route setup WNS of -10, -12 and -14 ps give sigma 2.00
for run in 1 2 3; do
  mkdir -p "$scratch/noise/$run/logs/asap7/vu/base"
  printf '{"globalroute__timing__setup__ws": %d, "globalroute__timing__setup__tns": -50, "globalroute__timing__hold__ws": 3, "globalroute__design__instance__area__stdcell": 7000}\n' \
    $((-8 - 2 * run)) > "$scratch/noise/$run/logs/asap7/vu/base/5_1_grt.json"
done
result=$(python3 "$here/noise.py" --stage grt "$scratch"/noise/{1,2,3} 2>&1)
if grep -q '^| setup WNS, ps | -10.0 | -12.0 | -14.0 | 2.00 | 4.66 |$' <<<"$result"; then
  echo "PASS noise.sigma"
else
  fail noise.sigma "got: $result"
fi
sed -i 's/"globalroute__timing__hold__ws": 3, //' "$scratch/noise/2/logs/asap7/vu/base/5_1_grt.json"
if python3 "$here/noise.py" --stage grt "$scratch"/noise/{1,2,3} > /dev/null 2>&1; then
  fail noise.missing_figure "a run without hold WNS gave a table"
else
  echo "PASS noise.missing_figure"
fi

if make -s -C "$here" vu-reduced NUM_CORES="${NUM_CORES:-8}" > "$scratch/vu-reduced.log" 2>&1; then
  echo "PASS flow.vu_reduced"
else
  fail flow.vu_reduced "the stock flow stopped, see $scratch/vu-reduced.log"
fi

placed=$root/build/flow/vu-reduced/results/asap7/vu_reduced/base/3_place.odb
liberty=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib)
prove() {
  local result
  result=$(PROVE_ODB=$1 PROVE_LIBERTY=$2 PROVE_NAME=$3 openroad -exit -no_init "$here/prove_shift_exception.tcl" 2>&1 |
    grep -E '^(PASS|FAIL) ')
  echo "${result:-FAIL $3: the proof printed no result}"
  [[ $result == PASS* ]]
}
if [ ! -f "$placed" ]; then
  fail shift_exception.vu_reduced "no placed database"
else
  prove "$placed" "$liberty" shift_exception.vu_reduced || status=1

  # one SE pin moved to test_mode must be found
  cat > "$scratch/plant.tcl" <<PLANT
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[string match SDF* [[\$inst getMaster] getName]]} {
    [\$inst findITerm SE] connect [[\$block findBTerm test_mode] getNet]
    break
  }
}
write_db $scratch/planted.odb
PLANT
  openroad -exit -no_init "$scratch/plant.tcl" > "$scratch/plant.log" 2>&1
  if prove "$scratch/planted.odb" "$liberty" planted > "$scratch/planted.out"; then
    fail shift_exception.planted_enable "an SE pin on test_mode passed"
  else
    echo "PASS shift_exception.planted_enable"
  fi

  # a scan master that captures D with SE at 1 must be found
  sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!D * !SI) + (SE * !D)"/' \
    "$(echo "$liberty" | head -n 1)" > "$scratch/planted.lib"
  if prove "$placed" "$scratch/planted.lib $(echo "$liberty" | tail -n +2 | tr '\n' ' ')" planted > "$scratch/planted_lib.out"; then
    fail shift_exception.planted_liberty "a master that takes D in shift passed"
  else
    echo "PASS shift_exception.planted_liberty"
  fi

  # and one that captures SI with SE at 0
  sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!SI * !SE) + (!D * !SI) + (SE * !SI)"/' \
    "$(echo "$liberty" | head -n 1)" > "$scratch/planted_si.lib"
  if cmp -s "$scratch/planted_si.lib" "$(echo "$liberty" | head -n 1)"; then
    fail shift_exception.planted_si "the planted Liberty copy is unchanged"
  elif prove "$placed" "$scratch/planted_si.lib $(echo "$liberty" | tail -n +2 | tr '\n' ' ')" planted > "$scratch/planted_si.out"; then
    fail shift_exception.planted_si "a master that takes SI with SE at 0 passed"
  else
    echo "PASS shift_exception.planted_si"
  fi
fi
exit $status
