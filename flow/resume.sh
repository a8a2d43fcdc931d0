#!/usr/bin/env bash
# resume.sh CONFIG NAME [VAR=VALUE]...
# Runs the stages of build/flow/NAME that have no stamp yet, in that folder and
# with the same variables, after its orfs.sh was stopped. The folder's key is
# not computed again. Global routing has its own stamp, as in orfs.sh, so a
# detailed route that stopped starts again from the global routes.
set -euo pipefail
cd "$(dirname "$0")"
config=$(pwd)/$1
work=$(cd "../build/flow/$2" && pwd -P)
shift 2
: "${NUM_CORES:=8}"
export NUM_CORES TMPDIR=${TMPDIR:-/tmp}
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*'
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config"
      FLOW_VARIANT=base "DONT_USE_CELLS=$dont_use" "$@" WORK_HOME="$work")

stage() {
  local stamp=$work/stamps/$1
  shift
  [ -e "$stamp" ] && return 0
  echo "resume.sh: $(basename "$stamp") in $work"
  "${orfs[@]}" "$@"
  touch "$stamp"
}

stage place do-place
stage cts do-cts
stage grt do-5_1_grt
stage route do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
stage finish do-finish do-gds
echo "resume.sh: done: $work"
