#!/usr/bin/env bash
# record.sh NAME OUT: stage times, chain lengths and placement-stage slack of
# build/flow/NAME, written as tab-separated figures files into OUT
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
name=$1
out=$2
run=$root/build/flow/$name
base=$(find "$run/results" -mindepth 3 -maxdepth 3 -type d -name base)
design=$(basename "$(dirname "$base")")
logs=$run/logs/asap7/$design/base
reports=$run/reports/asap7/$design/base
scratch=$root/build/flow/record/$name
mkdir -p "$out" "$scratch"

# wall time and peak memory of each step
{
  printf 'step\tseconds\tpeak_mb\n'
  for log in "$logs"/[1-6]_*.log; do
    line=$(grep -h 'Elapsed time:' "$log" | tail -n 1) || continue
    time=$(sed 's/.*Elapsed time: \([0-9:.]*\).*/\1/' <<<"$line")
    memory=$(sed 's/.*Peak memory: \([0-9]*\)KB.*/\1/' <<<"$line")
    seconds=$(awk -F: '{s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; printf "%.0f", s}' <<<"$time")
    printf '%s\t%s\t%d\n' "$(basename "$log" .log)" "$seconds" $((memory / 1024))
  done
} > "$out/stages.tsv"

# chain lengths of the stock stitching
{
  printf 'chain\tlength\tdomains\n'
  awk -F'\t' 'NR > 1 {
    length_of[$1]++
    if (index(" " domains[$1] " ", " " $4 " ") == 0) domains[$1] = domains[$1] (domains[$1] == "" ? "" : " ") $4
  } END {
    for (chain in length_of) print chain "\t" length_of[chain] "\t" domains[chain]
  }' "$reports/scan_chains.tsv" | sort -n
} > "$out/chains.tsv"

# placement-stage slack of the start, one corner a session
slack() {
  SLACK_ODB=$base/3_place.odb SLACK_SDC=$here/$1.sdc SLACK_CORNER=$2 SLACK_OUT=$scratch/place_$1_$2.tsv \
    openroad -exit -no_init "$here/endpoint_slack.tcl" > "$scratch/place_$1_$2.log" 2>&1
}
slack vu_func slow
slack vu_func fast
slack vu_shift fast
slack vu_capture fast

summary() {
  awk -F'\t' -v column="$2" -v label="$3" 'NR > 1 && $column ~ /^-?[0-9.]+(e[-+]?[0-9]+)?$/ {
    value = $column + 0; count++
    if (!seen || value < worst) { worst = value; seen = 1 }
    if (value < 0) { total += value; failing++ }
  } END {
    if (!count) { print label "\tnone"; exit 1 }
    printf "%s_wns_ps\t%.1f\n%s_tns_ps\t%.1f\n%s_violations\t%d\n", label, worst, label, total, label, failing
  }' "$1"
}
{
  printf 'figure\tvalue\n'
  summary "$scratch/place_vu_func_slow.tsv" 2 place_func_setup_slow
  summary "$scratch/place_vu_func_fast.tsv" 3 place_func_hold_fast
  summary "$scratch/place_vu_shift_fast.tsv" 3 place_shift_hold_fast
  summary "$scratch/place_vu_capture_fast.tsv" 3 place_capture_hold_fast
  AREA_ODB=$base/3_place.odb openroad -exit -no_init "$here/cell_area.tcl" 2>/dev/null | grep -P '^\w+\t' | sed 's/^/place_/'
} > "$out/place.tsv"

# placement-to-route margins of the specification, on the flow's own extraction
if [ -f "$base/6_final.spef" ]; then
  routed() {
    SLACK_ODB=$base/6_final.odb SLACK_SPEF=$base/6_final.spef SLACK_SDC=$here/$1.sdc SLACK_CORNER=$2 \
      SLACK_OUT=$scratch/route_$1_$2.tsv openroad -exit -no_init "$here/endpoint_slack.tcl" > "$scratch/route_$1_$2.log" 2>&1
  }
  routed vu_func slow
  routed vu_shift fast
  {
    "$here/margins.tcl" setup "$scratch/place_vu_func_slow.tsv" "$scratch/route_vu_func_slow.tsv" 95 100
    "$here/margins.tcl" hold "$scratch/place_vu_shift_fast.tsv" "$scratch/route_vu_shift_fast.tsv" 99
  } > "$out/margins.txt"
fi
echo "record.sh: $out"
