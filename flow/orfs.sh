#!/usr/bin/env bash
# orfs.sh CONFIG NAME [--from DIR] [--place|--cts|--route ODB] [--until STAGE] [VAR=VALUE]...
# Runs the stock flow in build/flow/runs/KEY, where KEY hashes the content of
# every input, and links build/flow/NAME to it. A stage whose stamp is present
# in that folder is not run again; global routing has a stamp of its own, so
# a detailed route that stops starts again from its input. --from starts from
# another run's floorplan; with --place, --cts or --route as well, from the end of that stage of the
# other run, with ODB in place of its database (3_place, 4_cts, 5_route).
set -euo pipefail
cd "$(dirname "$0")"
flow_dir=$(pwd)
root=$(cd .. && pwd)

case $1 in /*) config=$1 ;; *) config=$flow_dir/$1 ;; esac
name=$2
shift 2
from=""
place=""
resume=""
until=finish
while [ $# -gt 0 ]; do
  case $1 in
    --from) from=$2; shift 2 ;;
    --place|--cts|--route) resume=${1#--}; place=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --until) until=$2; shift 2 ;;
    *) break ;;
  esac
done
overrides=("$@")
case $until in
  synth|floorplan|place|cts|grt|route|finish) ;;
  *) echo "orfs.sh: --until takes synth, floorplan, place, cts, grt, route or finish, got '$until'" >&2; exit 2 ;;
esac
if [ -n "$place" ] && { [ -z "$from" ] || [ ! -s "$place" ]; }; then
  echo "orfs.sh: --$resume needs --from and a database, got '$place'" >&2
  exit 2
fi

: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${NUM_CORES:=8}"
export NUM_CORES TMPDIR=${TMPDIR:-/tmp}

# the platform overwrites DONT_USE_CELLS, so it goes on make's command line
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*'
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config"
      FLOW_VARIANT=base "DONT_USE_CELLS=$dont_use" "${overrides[@]}")

# content key over what the flow reads
hooks="scan_replace.tcl pdn_post.tcl scan_stitch.tcl resize_pre.tcl macro_place.tcl cts_pre.tcl cts_post.tcl grt_pre.tcl"
sdc=$("${orfs[@]}" WORK_HOME=/nonexistent print-SDC_FILE | sed -n "s/^SDC_FILE: //p")
rtl=$("${orfs[@]}" WORK_HOME=/nonexistent print-VERILOG_FILES | sed -n "s/^VERILOG_FILES: //p")
[ -n "$rtl" ] || { echo "orfs.sh: no VERILOG_FILES in $config" >&2; exit 2; }
key=$( {
  printf '%s\n' "${overrides[@]}" "$dont_use" "$from"
  sha256sum "$config" common.mk $hooks "$sdc" $rtl | sed 's|  .*/|  |'
  [ -z "$from" ] || cat "$from/key"
  [ -z "$place" ] || { echo "$resume"; sha256sum < "$place"; }
} | sha256sum | cut -c1-16)

work=$root/build/flow/runs/$key
mkdir -p "$work/stamps"
echo "$key" >"$work/key"
[ ! -L "$root/build/flow/$name" ] || rm "$root/build/flow/$name"
ln -sfn "runs/$key" "$root/build/flow/$name"
results=$work/results/asap7/$("${orfs[@]}" WORK_HOME=/nonexistent print-DESIGN_NICKNAME | sed -n "s/^DESIGN_NICKNAME: //p")/base
echo "orfs.sh: $name in $work"

# start from another run's floorplan
if [ -n "$from" ] && [ ! -e "$work/stamps/floorplan" ]; then
  for part in results logs reports objects; do
    src=$(find "$from/$part" -mindepth 3 -maxdepth 3 -type d -name base)
    dst=$work/${src#"$from"/}
    mkdir -p "$dst"
    find "$src" -maxdepth 1 \( -name '1_*' -o -name '2_*' -o -name 'copyright.txt' -o -name 'klayout*' -o -name 'lib' \) \
      -exec cp -a -t "$dst" {} +
  done
  touch "$work/stamps/synth" "$work/stamps/floorplan"
fi

# and from the end of a later stage, with another database in its place
if [ -n "$place" ] && [ ! -e "$work/stamps/$resume" ]; then
  case $resume in
    place) prefixes="3"; database=3_place.odb ;;
    cts) prefixes="3 4"; database=4_cts.odb ;;
    route) prefixes="3 4 5"; database=5_route.odb ;;
  esac
  for part in results logs reports; do
    src=$(find "$from/$part" -mindepth 3 -maxdepth 3 -type d -name base)
    for prefix in $prefixes; do
      find "$src" -maxdepth 1 -name "${prefix}_*" -exec cp -a -t "$work/${src#"$from"/}" {} +
    done
  done
  [ -s "$results/$database" ] || { echo "orfs.sh: $from has no $database" >&2; exit 2; }
  cp "$place" "$results/$database"
  for step in place cts grt route; do
    touch "$work/stamps/$step"
    [ "$step" != "$resume" ] || break
  done
fi

stage() {
  local stamp=$work/stamps/$1
  shift
  [ -e "$stamp" ] && return 0
  echo "orfs.sh: $name: $(basename "$stamp")"
  "${orfs[@]}" WORK_HOME="$work" "$@"
  touch "$stamp"
}

for step in synth floorplan place cts route finish; do
  case $step in
    synth) stage synth do-yosys-canonicalize do-yosys do-1_synth ;;
    floorplan) stage floorplan do-floorplan ;;
    place) stage place do-place ;;
    cts) stage cts do-cts ;;
    route) stage grt do-5_1_grt
           [ "$until" != grt ] || { step=grt; break; }
           stage route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc ;;
    finish) stage finish do-finish do-gds ;;
  esac
  [ "$step" != "$until" ] || break
done
echo "orfs.sh: $name done to $step: $results"
