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
  copy $work/clean_$tag
  run_script $work/clean_$tag $script $work/clean_$tag.log tests/mutants/clean
  baseline[$script]=$work/clean_$tag.log
done <<< "$rows"

while IFS=$'\t' read -r id file anchor operator expected note; do
  case $note in equivalent*)
    echo "# $id: listed as equivalent ($note), not run"
    continue ;;
  esac
  script=${expected%%:*}
  pattern=${expected#*:}
  if [ -z "$script" ]; then
    say "FAIL mutant_$id: no test script expected to catch a fault in $file"
    continue
  fi
  dir=$work/$id
  copy $dir
  if ! planted=$(tclsh tests/mutants/apply.tcl $dir "$file" "$anchor" $operator); then
    say "FAIL mutant_$id: cannot plant $operator in $file: $planted"
    continue
  fi
  run_script $dir $script $dir.log "$file"
  clean_pass=$(grep -E '^PASS ' ${baseline[$script]} | sed 's/^PASS //' | sort -u)
  now_fail=$(grep -E '^FAIL ' $dir.log | sed 's/^FAIL \([^:]*\):.*/\1/' | sort -u)
  caught=$(comm -12 <(echo "$clean_pass") <(echo "$now_fail") | grep -v '^$')
  if [ -z "$caught" ]; then
    if [ -z "$clean_pass" ]; then
      say "FAIL mutant_$id: undecided, $script passes no test on the clean copy"
    else
      say "FAIL mutant_$id: survived ($operator in $file: $planted)"
    fi
    continue
  fi
  expected_hit=$(echo "$caught" | grep -E -- "$pattern" | head -3 | tr '\n' ' ')
  say "PASS mutant_$id"
  echo "# $id: $operator in $file ($planted) caught by $(echo "$caught" | head -5 | tr '\n' ' ')${expected_hit:+, expected ones: $expected_hit}"
done <<< "$rows"

[ $failures -eq 0 ]
