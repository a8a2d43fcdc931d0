#!/usr/bin/env bash
# test_shift_exception.sh PLACED_ODB: the proof behind the shift SDC's D-pin
# exception on a placed database, and on planted faults in it and in the Liberty
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
scratch=$root/build/flow/test_shift_exception
mkdir -p "$scratch"
status=0
fail() { echo "FAIL $1: $2"; status=1; }
placed=${1:-}
: "${FLOW_HOME:?FLOW_HOME is not set}"
liberty=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib)
first_lib=$(head -n 1 <<<"$liberty")
other_libs=$(tail -n +2 <<<"$liberty" | tr '\n' ' ')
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
    "$first_lib" > "$scratch/planted.lib"
  if prove "$placed" "$scratch/planted.lib $other_libs" planted > "$scratch/planted_lib.out"; then
    fail shift_exception.planted_liberty "a master that takes D in shift passed"
  else
    echo "PASS shift_exception.planted_liberty"
  fi

  # and one that captures SI with SE at 0
  sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!SI * !SE) + (!D * !SI) + (SE * !SI)"/' \
    "$first_lib" > "$scratch/planted_si.lib"
  if cmp -s "$scratch/planted_si.lib" "$first_lib"; then
    fail shift_exception.planted_si "the planted Liberty copy is unchanged"
  elif prove "$placed" "$scratch/planted_si.lib $other_libs" planted > "$scratch/planted_si.out"; then
    fail shift_exception.planted_si "a master that takes SI with SE at 0 passed"
  else
    echo "PASS shift_exception.planted_si"
  fi
fi
exit $status
