#!/usr/bin/env bash
# tpi_flow.sh CONFIG BASELINE NAME [--until insert|cts|route|finish]
# The tool on the start of build/flow/BASELINE, then the stock flow of CONFIG
# on its result: insert, stock clock tree, reorder -stage cts, stock routing,
# reorder -stage route, stock finish. Tool steps run in build/flow/tpi/KEY,
# where KEY hashes the tool, the settings template, its SDCs and the start, and a step
# whose stamp is there is not run again. Flow runs are NAME-cts, NAME-route
# and NAME.
set -euo pipefail
cd "$(dirname "$0")"
flow_dir=$(pwd)
root=$(cd .. && pwd)
config=$1
baseline=$root/build/flow/$2
name=$3
until=finish
[ "${4:-}" != --until ] || until=${5:-}
case $until in
  insert|cts|route|finish) ;;
  *) echo "tpi_flow.sh: --until takes insert, cts, route or finish, got '$until'" >&2; exit 2 ;;
esac
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${NUM_CORES:=8}"
export NUM_CORES

design=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow_dir/$config" WORK_HOME=/nonexistent \
  print-DESIGN_NICKNAME | sed -n "s/^DESIGN_NICKNAME: //p")
start=$baseline/results/asap7/$design/base/3_place.odb
[ -s "$start" ] || { echo "tpi_flow.sh: no start at $start" >&2; exit 2; }
template=$root/tests/cases/tpi/$design.settings
[ -s "$template" ] || { echo "tpi_flow.sh: no settings template $template" >&2; exit 2; }

sdcs=$(sed -n 's/^set sdc_[a-z]* //p' "$template")
key=$( {
  sha256sum "$root"/bin/hahndorf-tpi "$root"/tpi/*.tcl "$template" $(cd "$root" && realpath $sdcs) | sed 's|  .*/|  |'
  sha256sum < "$start"
} | sha256sum | cut -c1-16)
work=$root/build/flow/tpi/$key
mkdir -p "$work"
ln -sfn "$key" "$root/build/flow/tpi/$name"
echo "tpi_flow.sh: $name in $work"

write_netlist() {
  printf 'read_db %s\nwrite_verilog %s\n' "$1" "$2" > "$work/write.tcl"
  openroad -exit -no_init -no_splash "$work/write.tcl" > "$work/write.log" 2>&1
  [ -s "$2" ] || { echo "tpi_flow.sh: no netlist from $1" >&2; exit 1; }
}

# settings for one step, from the template
settings() {
  local file=$work/$1.settings odb=$2 verilog=$3 out=$4 scandef=${5:-}
  sed -e "s#@PLATFORM@#$FLOW_HOME/platforms/asap7#g" \
      -e "s#^set odb .*#set odb $odb#" \
      -e "s#^set verilog .*#set verilog $verilog#" \
      -e "s#^set out_dir .*#set out_dir $out#" \
      -e "s#^set threads .*#set threads $NUM_CORES#" \
      "$template" > "$file"
  [ -z "$scandef" ] || echo "set scandef $scandef" >> "$file"
  echo "$file"
}

run_tool() {
  local step=$1
  shift
  [ -e "$work/$step.stamp" ] && return 0
  echo "tpi_flow.sh: $name: $step"
  local begin=$(date +%s)
  if ! (cd "$root" && bin/hahndorf-tpi "$@") > "$work/$step.log" 2>&1; then
    echo "tpi_flow.sh: $step stopped, see $work/$step.log" >&2
    exit 1
  fi
  echo "$(( $(date +%s) - begin ))" > "$work/$step.seconds"
  touch "$work/$step.stamp"
}

# insert on the start
[ -s "$work/start.v" ] || write_netlist "$start" "$work/start.v"
run_tool insert insert -settings "$(settings insert "$start" "$work/start.v" "$work/insert")"
[ "$until" != insert ] || exit 0

# stock clock tree, then reorder
./orfs.sh "$config" "$name-cts" --from "$baseline" --place "$work/insert/$design.odb" --until cts
cts_odb=$root/build/flow/$name-cts/results/asap7/$design/base/4_cts.odb
[ -s "$work/cts.v" ] && [ -e "$work/reorder_cts.stamp" ] || write_netlist "$cts_odb" "$work/cts.v"
run_tool reorder_cts reorder -stage cts \
  -settings "$(settings reorder_cts "$cts_odb" "$work/cts.v" "$work/reorder_cts" "$work/insert/$design.scandef")"
[ "$until" != cts ] || exit 0

# stock routing, then reorder
./orfs.sh "$config" "$name-route" --from "$root/build/flow/$name-cts" --cts "$work/reorder_cts/$design.cts.odb" --until route
route_odb=$root/build/flow/$name-route/results/asap7/$design/base/5_route.odb
[ -s "$work/route.v" ] && [ -e "$work/reorder_route.stamp" ] || write_netlist "$route_odb" "$work/route.v"
run_tool reorder_route reorder -stage route \
  -settings "$(settings reorder_route "$route_odb" "$work/route.v" "$work/reorder_route" "$work/reorder_cts/$design.cts.scandef")"

# the ECO route may leave no more routing violations than the stock route
stock_drc=$root/build/flow/$name-route/reports/asap7/$design/base/5_route_drc.rpt
[ -f "$stock_drc" ] || { echo "tpi_flow.sh: no DRC report of the stock route at $stock_drc" >&2; exit 1; }
stock_violations=$(grep -c 'violation type' "$stock_drc" || true)
eco=$(awk -F '\t' '/^== / { on = ($0 == "== edits ==") } on && $1 == "eco_route" { print $3 }' \
  "$work/reorder_route/$design.route.report")
case $eco in
  "no net touched"*) eco_violations=0 ;;
  *" routing violations") eco_violations=${eco%% *} ;;
  *) echo "tpi_flow.sh: no eco_route row in $work/reorder_route/$design.route.report" >&2; exit 1 ;;
esac
echo "tpi_flow.sh: $name: routing violations $stock_violations after the stock route, $eco_violations after the route stage"
if [ "$eco_violations" -gt "$stock_violations" ]; then
  echo "tpi_flow.sh: the route stage left $eco_violations routing violations, the stock route $stock_violations" >&2
  exit 1
fi
[ "$until" != route ] || exit 0

# stock finish
./orfs.sh "$config" "$name" --from "$root/build/flow/$name-route" --route "$work/reorder_route/$design.route.odb"
