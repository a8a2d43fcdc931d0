#!/usr/bin/env bash
# orfs.sh CONFIG NAME [--from DIR] [VAR=VALUE]...
# Runs the stock flow in build/flow/runs/KEY, where KEY hashes the content of
# every input, and links build/flow/NAME to it. A stage whose stamp is present
# in that folder is not run again.
set -euo pipefail
cd "$(dirname "$0")"
flow_dir=$(pwd)
root=$(cd .. && pwd)

case $1 in /*) config=$1 ;; *) config=$flow_dir/$1 ;; esac
name=$2
shift 2
from=""
if [ "${1:-}" = "--from" ]; then
  from=$2
  shift 2
fi
overrides=("$@")

: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${NUM_CORES:=8}"
export NUM_CORES TMPDIR=${TMPDIR:-/tmp}

# the platform overwrites DONT_USE_CELLS, so it goes on make's command line
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*'
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config"
      FLOW_VARIANT=base "DONT_USE_CELLS=$dont_use" "${overrides[@]}")

# content key over what the flow reads
hooks="scan_replace.tcl scan_stitch.tcl macro_place.tcl cts_pre.tcl cts_post.tcl"
sdc=$("${orfs[@]}" WORK_HOME=/nonexistent print-SDC_FILE | sed -n "s/^SDC_FILE: //p")
rtl=$("${orfs[@]}" WORK_HOME=/nonexistent print-VERILOG_FILES | sed -n "s/^VERILOG_FILES: //p")
[ -n "$rtl" ] || { echo "orfs.sh: no VERILOG_FILES in $config" >&2; exit 2; }
key=$( {
  printf '%s\n' "${overrides[@]}" "$dont_use" "$from"
  sha256sum "$config" common.mk $hooks "$sdc" $rtl | sed 's|  .*/|  |'
  [ -z "$from" ] || cat "$from/key"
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

stage() {
  local stamp=$work/stamps/$1
  shift
  [ -e "$stamp" ] && return 0
  echo "orfs.sh: $name: $(basename "$stamp")"
  "${orfs[@]}" WORK_HOME="$work" "$@"
  touch "$stamp"
}

stage synth do-yosys-canonicalize do-yosys do-1_synth
stage floorplan do-floorplan
stage place do-place
stage cts do-cts
stage route do-route
stage finish do-finish do-gds
echo "orfs.sh: $name done: $results"
