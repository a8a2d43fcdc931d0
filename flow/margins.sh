#!/usr/bin/env bash
# margins.sh NAME: the placement-to-route setup margin and the shift-hold
# margin of a finished run and its signoff extraction (build/signoff/NAME)
set -euo pipefail
cd "$(dirname "$0")/.."
name=$1
run=build/flow/$name/results/asap7/vu/base
parasitics=build/signoff/$name/parasitics
out=build/flow/margins/$name
mkdir -p "$out"
for file in $run/3_place.odb $run/4_cts.odb $run/6_final.odb $parasitics/SS.spef $parasitics/FF.spef; do
  [ -s "$file" ] || { echo "margins.sh: $file is missing" >&2; exit 2; }
done

slack() {
  local tag=$1
  shift
  env "$@" SLACK_OUT=$out/$tag.tsv openroad -exit -no_splash -threads 1 flow/endpoint_slack.tcl > $out/$tag.log 2>&1 \
    || { echo "margins.sh: endpoint_slack.tcl failed for $tag, see $out/$tag.log" >&2; return 1; }
}

slack placed_func_slow SLACK_ODB=$run/3_place.odb SLACK_SDC=flow/vu_func.sdc SLACK_CORNER=slow &
slack routed_func_slow SLACK_ODB=$run/6_final.odb SLACK_SPEF=$parasitics/SS.spef SLACK_SDC=flow/vu_func.sdc SLACK_CORNER=slow &
slack cts_shift_fast SLACK_ODB=$run/4_cts.odb SLACK_PROPAGATED=1 SLACK_SE_PINS=1 SLACK_SDC=flow/vu_shift.sdc SLACK_CORNER=fast &
slack routed_shift_fast SLACK_ODB=$run/6_final.odb SLACK_SPEF=$parasitics/FF.spef SLACK_SE_PINS=1 SLACK_SDC=flow/vu_shift.sdc SLACK_CORNER=fast &
for job in $(jobs -p); do wait "$job"; done

tclsh flow/margins.tcl setup $out/placed_func_slow.tsv $out/routed_func_slow.tsv 95 100 | tee $out/margins.txt
tclsh flow/margins.tcl hold $out/cts_shift_fast.tsv $out/routed_shift_fast.tsv 99 | tee -a $out/margins.txt
