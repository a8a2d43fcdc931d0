#!/usr/bin/env bash
# settle_timing.sh ODB [--spef SLOW FAST | --parasitics global|placement]
#   [--ideal] [--sdc FILE] [--out DIR]: the settling of scan_en at the SE pins
# of the scan flops and clock gates, at the slow and fast corners
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
: "${FLOW_HOME:?FLOW_HOME is not set}"
usage() { echo "FAIL settle_timing: usage: settle_timing.sh ODB [--spef SLOW FAST | --parasitics global|placement] [--ideal] [--sdc FILE] [--out DIR]"; exit 2; }

[ $# -ge 1 ] || usage
odb=$1
shift
sdc=$here/vu_settle.sdc
out=$root/build/flow/settle
parasitics=global
ideal=0
spef_slow=""
spef_fast=""
while [ $# -gt 0 ]; do
  case $1 in
    --spef) [ $# -ge 3 ] || usage; spef_slow=$2; spef_fast=$3; shift 3 ;;
    --parasitics) [ $# -ge 2 ] || usage; parasitics=$2; shift 2 ;;
    --ideal) ideal=1; shift ;;
    --sdc) [ $# -ge 2 ] || usage; sdc=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
case $parasitics in global|placement) ;; *) usage ;; esac
mkdir -p "$out"
status=0
fail() { echo "FAIL $1: $2"; status=1; }

# one openroad session for each corner
declare -A spef=([slow]=$spef_slow [fast]=$spef_fast)
declare -A job
for corner in slow fast; do
  rm -f "$out/$corner.tsv"
  settings=(SETTLE_ODB="$odb" SETTLE_SDC="$sdc" SETTLE_CORNER=$corner SETTLE_OUT="$out/$corner.tsv"
            SETTLE_PARASITICS=$parasitics SETTLE_IDEAL=$ideal)
  [ -z "${spef[$corner]}" ] || settings+=(SETTLE_SPEF="${spef[$corner]}")
  env "${settings[@]}" timeout 3600 openroad -exit -no_init -no_splash -threads 1 "$here/settle_timing.tcl" \
    > "$out/$corner.log" 2>&1 &
  job[$corner]=$!
done

# every line of a corner's result is read, or the corner fails
number='^[0-9]+$'
slack='^-?[0-9]+\.[0-9]$'
for corner in slow fast; do
  wait "${job[$corner]}"
  session=$?
  result=$out/$corner.tsv
  if [ "$session" -ne 0 ] || [ ! -s "$result" ]; then
    fail "$corner" "the session stopped (exit $session), see $out/$corner.log"
    continue
  fi
  declare -A total=() reached=() checked=() worst=() endpoint=()
  missing=()
  unread=()
  ended=0
  while IFS= read -r line; do
    IFS=$'\t' read -r key first second third extra <<<"$line"
    case $key in
      pins)
        if [[ $first =~ ^(scan_flop|clock_gate)$ && $second =~ $number && $third =~ $number && -z $extra ]]; then
          total[$first]=$second
          reached[$first]=$third
        else
          unread+=("$line")
        fi ;;
      setup|hold)
        if [[ ($first =~ $slack || ($first == none && $second == none)) && $third =~ $number && -z $extra ]]; then
          worst[$key]=$first
          endpoint[$key]=$second
          checked[$key]=$third
        else
          unread+=("$line")
        fi ;;
      missing)
        if [[ $first =~ ^(reach|setup|hold)$ && -n $second && -z $third ]]; then
          missing+=("$first $second")
        else
          unread+=("$line")
        fi ;;
      end) if [ -z "$first" ]; then ended=1; else unread+=("$line"); fi ;;
      *) unread+=("$line") ;;
    esac
  done < "$result"
  if [ "${#unread[@]}" -gt 0 ]; then
    fail "$corner" "lines not read in $result: ${unread[*]:0:3}"
    continue
  fi
  if [ "$ended" -ne 1 ] || [ "${#total[@]}" -ne 2 ] || [ "${#worst[@]}" -ne 2 ]; then
    fail "$corner" "the result is incomplete, see $result"
    continue
  fi

  # counts and slacks
  pins=$((total[scan_flop] + total[clock_gate]))
  echo "$corner: SE pins reached from scan_en: ${reached[scan_flop]} of ${total[scan_flop]} scan flops, ${reached[clock_gate]} of ${total[clock_gate]} clock gates"
  for check in setup hold; do
    echo "$corner: $check worst ${worst[$check]} ps at ${endpoint[$check]}, ${checked[$check]} of $pins SE pins checked"
  done
  reasons=()
  [ "$pins" -gt 0 ] || reasons+=("no SE pin of a scan flop or clock gate")
  [ "${#missing[@]}" -eq 0 ] || reasons+=("${#missing[@]} pin checks missing (${missing[*]:0:3})")
  for check in setup hold; do
    [ "${checked[$check]}" -eq "$pins" ] || reasons+=("$check checks ${checked[$check]} of $pins")
    [[ ${worst[$check]} != none && ${worst[$check]} != -* ]] || reasons+=("$check slack ${worst[$check]} ps at ${endpoint[$check]}")
  done
  if [ "${#reasons[@]}" -eq 0 ]; then
    echo "PASS $corner: setup ${worst[setup]} ps, hold ${worst[hold]} ps over $pins SE pins"
  else
    fail "$corner" "$(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
  fi
  unset total reached checked worst endpoint
done

if [ "$status" -eq 0 ]; then
  echo "PASS settle_timing"
else
  echo "FAIL settle_timing"
fi
exit $status
