#!/usr/bin/env bash
# plants each fault of table.tsv in a copy of the repository and runs its expected test script;
# PASS when some test that passes on the clean copy fails on the faulty one
set -u
cd "$(dirname "$0")/../.."
work=build/mutants
table=tests/mutants/table.tsv
mkdir -p $work
failures=0
say() { echo "$1"; case $1 in FAIL*) failures=$((failures + 1)) ;; esac; }

# one snapshot of the working tree, so that the clean and the faulty copies differ by the fault alone
rm -rf $work/snapshot.tar
tar -c --exclude=./build --exclude=./.git -f $work/snapshot.tar .

# a copy of the snapshot, with placed test fixtures reused by content stamp
copy() {
  local dir=$1
  rm -rf $dir
  mkdir -p $dir/build
  tar -x -C $dir -f $work/snapshot.tar
  if [ -d build/tpitests ]; then
    for stamp in build/tpitests/*/place.stamp; do
      [ -f "$stamp" ] || continue
      local name
      name=$(basename "$(dirname "$stamp")")
      mkdir -p $dir/build/tpitests/$name
      cp "$stamp" build/tpitests/$name/input.odb $dir/build/tpitests/$name/ 2>/dev/null
    done
  fi
}

# faults outside the unit tests and the fault simulator leave both alone, so the copy skips the
# checkers' self-test and uses the fault simulator already built from the working tree
run_script() {
  local dir=$1 script=$2 log=$3 file=${4:-}
  if [ ! -x $dir/$script ]; then
    echo "FAIL script: $script is missing" > $log
    return
  fi
  local speed=()
  case $file in
    tests/tpi/*|tests/cases/tpi/selftest/*|fsim/*) ;;
    *) speed=(TPI_SKIP_SELFTEST=1)
       [ -x build/tpitests/fsim/fsim ] && speed+=(TPI_FSIM=$(pwd)/build/tpitests/fsim/fsim) ;;
  esac
  ( cd $dir && env "${speed[@]}" timeout 1800 $script ) > $log 2>&1
}

rows=$(tail -n +2 $table | awk -F'\t' -v only="${*:-}" 'only == "" || index(" " only " ", " " $1 " ")')
if [ -z "$rows" ]; then
  say "FAIL mutants: no row to run in $table"
  exit 1
fi

# clean runs of every script named by the rows
declare -A baseline
while IFS=$'\t' read -r id file anchor operator expected note; do
  script=${expected%%:*}
  [ -n "$script" ] || continue
  [ -n "${baseline[$script]:-}" ] && continue
  tag=$(echo $script | tr '/.' '__')
  baseline[$script]=$work/clean_$tag.log
  ( copy $work/clean_$tag && run_script $work/clean_$tag $script $work/clean_$tag.log tests/mutants/clean ) &
  while [ "$(jobs -rp | wc -l)" -ge ${MUTANT_JOBS:-1} ]; do wait -n; done
done <<< "$rows"
wait

# one fault per copy, MUTANT_JOBS copies at a time; each writes its own result lines
judge() {
  local id=$1 file=$2 anchor=$3 operator=$4 expected=$5
  local script=${expected%%:*} pattern=${expected#*:} result=$work/$id.result
  if [ -z "$script" ]; then
    echo "FAIL mutant_$id: no test script expected to catch a fault in $file" > $result
    return
  fi
  local dir=$work/$id planted
  copy $dir
  if ! planted=$(tclsh tests/mutants/apply.tcl $dir "$file" "$anchor" $operator); then
    echo "FAIL mutant_$id: cannot plant $operator in $file: $planted" > $result
    return
  fi
  run_script $dir $script $dir.log "$file"
  local clean_pass now_fail caught expected_hit
  clean_pass=$(grep -E '^PASS ' ${baseline[$script]} | sed 's/^PASS \([^:]*\).*/\1/' | sort -u)
  now_fail=$(grep -E '^FAIL ' $dir.log | sed 's/^FAIL \([^:]*\):.*/\1/' | sort -u)
  caught=$(comm -12 <(echo "$clean_pass") <(echo "$now_fail") | grep -v '^$')
  if [ -z "$caught" ]; then
    if [ -z "$clean_pass" ]; then
      echo "FAIL mutant_$id: undecided, $script passes no test on the clean copy" > $result
    else
      echo "FAIL mutant_$id: survived ($operator in $file: $planted)" > $result
    fi
    return
  fi
  expected_hit=$(echo "$caught" | grep -E -- "$pattern" | head -3 | tr '\n' ' ')
  {
    echo "PASS mutant_$id"
    echo "# $id: $operator in $file ($planted) caught by $(echo "$caught" | head -5 | tr '\n' ' ')${expected_hit:+, expected ones: $expected_hit}"
  } > $result
}

jobs=${MUTANT_JOBS:-1}
ids=()
while IFS=$'\t' read -r id file anchor operator expected note; do
  case $note in equivalent*)
    echo "# $id: listed as equivalent ($note), not run"
    continue ;;
  esac
  ids+=($id)
  rm -f $work/$id.result
  judge "$id" "$file" "$anchor" "$operator" "$expected" &
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do wait -n; done
done <<< "$rows"
wait

for id in "${ids[@]}"; do
  if [ -f $work/$id.result ]; then
    while read -r line; do say "$line"; done < $work/$id.result
  else
    say "FAIL mutant_$id: no result"
  fi
done

[ $failures -eq 0 ]
