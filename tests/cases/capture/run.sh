#!/usr/bin/env bash
# capture timing of the protocol against the in-phase form on a two-clock case
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=$root/build/test-capture
mkdir -p "$scratch"
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
status=0
fail() { echo "FAIL $1: $2"; status=1; }

# hold slack at a pin: slack PIN VALUE STARTPOINT, or nothing if sta failed
slack() {
  local sdc=$1 pin=$2
  CAPTURE_SDC=$here/$sdc.sdc sta -no_init -no_splash -exit "$here/hold.tcl" > "$scratch/$sdc.log" 2>&1 || return 1
  awk -v p="$pin" '$1 == "slack" && $2 == p && $3 != "none" {print $3}' "$scratch/$sdc.log"
}

# a race between clocks is reported as a hold miss, and a gap is not
no_race() {
  local sdc=$1 value
  value=$(slack "$sdc" capture_b/D) || { echo "sta stopped on $sdc.sdc, see $scratch/$sdc.log"; return 2; }
  [ -n "$value" ] || { echo "no hold path to capture_b/D under $sdc.sdc"; return 2; }
  awk -v v="$value" 'BEGIN {exit !(v >= 0)}' || { echo "hold $value ps between clk_a and clk_b"; return 1; }
  echo "hold $value ps"
}

if out=$(no_race protocol); then
  echo "PASS capture.protocol_gap: launch_a to capture_b under the protocol, $out"
else
  fail capture.protocol_gap "$out"
fi

# the in-phase form must show the race the protocol removes
out=$(no_race in_phase)
case $? in
  1) echo "PASS capture.in_phase_race: the in-phase form reports it, $out" ;;
  0) fail capture.in_phase_race "the in-phase form reports no race ($out), so the case shows nothing" ;;
  *) fail capture.in_phase_race "$out" ;;
esac

# within one clock the check stays, with the same slack
protocol=$(slack protocol capture_a/D)
in_phase=$(slack in_phase capture_a/D)
if [ -z "$protocol" ] || [ -z "$in_phase" ]; then
  fail capture.same_clock "no hold path from tpi_tpff_0 to capture_a/D (see $scratch)"
elif awk -v a="$protocol" -v b="$in_phase" 'BEGIN {exit !(a < 0 && a == b)}'; then
  echo "PASS capture.same_clock: tpi_tpff_0 to capture_a/D misses hold by $protocol ps in both forms"
else
  fail capture.same_clock "hold $protocol ps under the protocol, $in_phase ps in phase"
fi

# the flow's capture SDC pulses the clocks in the order that the tool's settings give
order=$(sed -n 's/^set capture_period \[capture_clocks {\(.*\)} .*/\1/p' "$root/flow/vu_capture.sdc")
for settings in vu vu_reduced; do
  given=$(sed -n 's/^set capture_order {\(.*\)}/\1/p' "$root/tests/cases/tpi/$settings.settings")
  if [ -n "$order" ] && [ "$order" = "$given" ]; then
    echo "PASS capture.order_$settings: $order"
  else
    fail capture.order_$settings "capture SDC pulses '$order', the settings give '$given'"
  fi
done
exit $status
