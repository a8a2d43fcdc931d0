#!/usr/bin/env bash
# the flow's own scripts on known inputs, each also on a bad one
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
scratch=$root/build/flow/test
mkdir -p "$scratch"
status=0
fail() { echo "FAIL $1: $2"; status=1; }

# margins: losses of 2, 4, 6 and 8 ps give a 95th percentile of 8, so 10 ps
printf 'endpoint\tsetup_ps\thold_ps\na\t10\t5\nb\t20\t5\nc\t30\t5\nd\t40\t5\ne\t500\t5\n' > "$scratch/placed.tsv"
printf 'endpoint\tsetup_ps\thold_ps\na\t8\t5\nb\t16\t5\nc\t24\t5\nd\t32\t5\ne\t400\t5\n' > "$scratch/routed.tsv"
result=$("$here/margins.tcl" setup "$scratch/placed.tsv" "$scratch/routed.tsv" 95 100 2>&1)
if [[ $result == *"endpoints 4 "*"margin_ps 10" ]]; then
  echo "PASS margins.setup"
else
  fail margins.setup "got: $result"
fi
cut -f1,3 "$scratch/routed.tsv" > "$scratch/no_setup.tsv"
if "$here/margins.tcl" setup "$scratch/placed.tsv" "$scratch/no_setup.tsv" 95 > /dev/null 2>&1; then
  fail margins.missing_column "a file without setup_ps gave a margin"
else
  echo "PASS margins.missing_column"
fi

# noise: global-route setup WNS of -10, -12 and -14 ps give sigma 2.00
for run in 1 2 3; do
  mkdir -p "$scratch/noise/$run/logs/asap7/vu/base"
  printf '{"globalroute__timing__setup__ws": %d, "globalroute__timing__setup__tns": -50, "globalroute__timing__hold__ws": 3, "globalroute__design__instance__area__stdcell": 7000}\n' \
    $((-8 - 2 * run)) > "$scratch/noise/$run/logs/asap7/vu/base/5_1_grt.json"
done
result=$(python3 "$here/noise.py" --stage grt "$scratch"/noise/{1,2,3} 2>&1)
if grep -q '^| setup WNS, ps | -10.0 | -12.0 | -14.0 | 2.00 | 4.66 |$' <<<"$result"; then
  echo "PASS noise.sigma"
else
  fail noise.sigma "got: $result"
fi
sed -i 's/"globalroute__timing__hold__ws": 3, //' "$scratch/noise/2/logs/asap7/vu/base/5_1_grt.json"
if python3 "$here/noise.py" --stage grt "$scratch"/noise/{1,2,3} > /dev/null 2>&1; then
  fail noise.missing_figure "a run without hold WNS gave a table"
else
  echo "PASS noise.missing_figure"
fi

# noise rows: the worst functional setup is at SS, the second corner, with a
# smaller total than TT's, and shift and capture are worse still but must not count
cat > "$scratch/noise_report.json" <<'REPORT'
{
 "version": "1", "name": "vu", "top": "vu", "verdict": "FAIL", "release": false, "not_run": [],
 "figures": {
  "cell_area_um2": 7085.94,
  "setup_slack_func_TT_ns": -0.0124,
  "hold_slack_func_TT_ns": 0.0051,
  "setup_slack_func_SS_ns": -0.0458,
  "hold_slack_func_SS_ns": 0.0302,
  "setup_slack_func_FF_ns": 0.0213,
  "hold_slack_func_FF_ns": -0.0087,
  "setup_slack_shift_SS_ns": -0.2031,
  "hold_slack_shift_FF_ns": -0.076,
  "setup_slack_capture_SS_ns": -0.0612,
  "hold_slack_capture_FF_ns": -0.1169,
  "setup_slack_ns": -0.2031,
  "hold_slack_ns": -0.1169,
  "router_violations": 3,
  "wire_length_um": 455610
 },
 "checks": {
  "placement": {"status": "pass", "seconds": 2.0, "items": [{"name": "legal", "status": "pass", "text": "check_placement: clean"}],
   "figures": {"cell_area_um2": {"value": 7085.94, "recorded": true, "scale": null}}, "notes": []},
  "routing": {"status": "fail", "seconds": 9.0, "items": [
    {"name": "rules/Metal_Spacing/M2", "status": "fail", "text": "3 in violations.txt: a and b at 1.000 2.000 um"}
   ], "figures": {
    "router_violations": {"value": 3, "recorded": false, "scale": null},
    "wire_length_um": {"value": 455610, "recorded": true, "scale": null}
   }, "notes": []},
  "slack": {"status": "fail", "seconds": 30.0, "items": [
    {"name": "setup/func/TT", "status": "fail", "text": "-0.0124 ns (at least 0), u1/QN to u2/D; 40 of 13105 endpoints miss, by 0.5 ns in all"},
    {"name": "hold/func/TT", "status": "pass", "text": "0.0051 ns (at least 0), u3/QN to u4/D"},
    {"name": "setup/func/SS", "status": "fail", "text": "-0.0458 ns (at least 0), u5/QN to u6/D; 6 of 13105 endpoints miss, by 0.2172 ns in all"},
    {"name": "hold/func/SS", "status": "pass", "text": "0.0302 ns (at least 0), u7/QN to u8/D"},
    {"name": "setup/func/FF", "status": "pass", "text": "0.0213 ns (at least 0), u1/QN to u2/D"},
    {"name": "hold/func/FF", "status": "fail", "text": "-0.0087 ns (at least 0), u3/QN to u4/D; 2 of 6394 endpoints miss, by 0.0121 ns in all"},
    {"name": "setup/shift/SS", "status": "fail", "text": "-0.2031 ns (at least 0), u9/QN to u10/SI; 300 of 8643 endpoints miss, by 12.5 ns in all"},
    {"name": "hold/shift/FF", "status": "fail", "text": "-0.076 ns (at least 0), u9/QN to u10/SI; 955 of 8643 endpoints miss, by 14.58 ns in all"},
    {"name": "setup/capture/SS", "status": "fail", "text": "-0.0612 ns (at least 0), u11/QN to u12/D; 80 of 6810 endpoints miss, by 1.9 ns in all"},
    {"name": "hold/capture/FF", "status": "fail", "text": "-0.1169 ns (at least 0), u11/QN to u12/D; 431 of 6810 endpoints miss, by 27.41 ns in all"},
    {"name": "pulse_width/func/TT", "status": "pass", "text": "0.2 ns (at least 0), u1/CLK"}
   ], "figures": {
    "setup_slack_func_TT_ns": {"value": -0.0124, "recorded": false, "scale": null},
    "hold_slack_func_TT_ns": {"value": 0.0051, "recorded": false, "scale": null},
    "setup_slack_func_SS_ns": {"value": -0.0458, "recorded": false, "scale": null},
    "hold_slack_func_SS_ns": {"value": 0.0302, "recorded": false, "scale": null},
    "setup_slack_func_FF_ns": {"value": 0.0213, "recorded": false, "scale": null},
    "hold_slack_func_FF_ns": {"value": -0.0087, "recorded": false, "scale": null},
    "setup_slack_shift_SS_ns": {"value": -0.2031, "recorded": false, "scale": null},
    "hold_slack_shift_FF_ns": {"value": -0.076, "recorded": false, "scale": null},
    "setup_slack_capture_SS_ns": {"value": -0.0612, "recorded": false, "scale": null},
    "hold_slack_capture_FF_ns": {"value": -0.1169, "recorded": false, "scale": null},
    "setup_slack_ns": {"value": -0.2031, "recorded": true, "scale": 1.5},
    "hold_slack_ns": {"value": -0.1169, "recorded": true, "scale": 1.5}
   }, "notes": []}
 }
}
REPORT
noise_row_ran=
if result=$(python3 "$here/noise.py" --row run1 "$scratch/noise_report.json" 2>&1); then
  noise_row_ran=1
fi
if [[ $result == $'run1\t-45.8\t-217.2\t-8.7\t-12.1\t2.0\t3.0\t7085.9' ]]; then
  echo "PASS noise.row"
else
  fail noise.row "got: $result"
fi

# the hold total and count come from the corner of the worst hold, not from
# a corner whose failing item has more of both
sed -e 's/"hold_slack_func_TT_ns": 0.0051/"hold_slack_func_TT_ns": -0.0031/' \
  -e 's|"0.0051 ns (at least 0), u3/QN to u4/D"|"-0.0031 ns (at least 0), u3/QN to u4/D; 40 of 6394 endpoints miss, by 0.05 ns in all"|' \
  -e '/"name": "hold\/func\/TT"/s/"pass"/"fail"/' "$scratch/noise_report.json" > "$scratch/noise_hold_corners.json"
result=$(python3 "$here/noise.py" --row run3 "$scratch/noise_hold_corners.json" 2>&1)
if [ "$(grep -c -- '-0.0031' "$scratch/noise_hold_corners.json")" != 2 ]; then
  fail noise.row_hold_corner "the planted TT hold item is not in the report"
elif [[ $result == $'run3\t-45.8\t-217.2\t-8.7\t-12.1\t2.0\t3.0\t7085.9' ]]; then
  echo "PASS noise.row_hold_corner"
else
  fail noise.row_hold_corner "got: $result"
fi

# a passing worst corner has no total
cat > "$scratch/noise_passing.json" <<'REPORT'
{
 "version": "1", "name": "vu", "top": "vu", "verdict": "FAIL", "release": false, "not_run": [],
 "figures": {
  "setup_slack_func_TT_ns": 0.0124,
  "hold_slack_func_TT_ns": 0.0051,
  "setup_slack_func_SS_ns": 0.0058,
  "hold_slack_func_FF_ns": 0.0019,
  "setup_slack_shift_SS_ns": -0.2031,
  "router_violations": 0,
  "cell_area_um2": 7000.0
 },
 "checks": {
  "slack": {"status": "fail", "seconds": 30.0, "items": [
    {"name": "setup/func/TT", "status": "pass", "text": "0.0124 ns (at least 0), u1/QN to u2/D"},
    {"name": "hold/func/TT", "status": "pass", "text": "0.0051 ns (at least 0), u3/QN to u4/D"},
    {"name": "setup/func/SS", "status": "pass", "text": "0.0058 ns (at least 0), u5/QN to u6/D"},
    {"name": "hold/func/FF", "status": "pass", "text": "0.0019 ns (at least 0), u3/QN to u4/D"},
    {"name": "setup/shift/SS", "status": "fail", "text": "-0.2031 ns (at least 0), u9/QN to u10/SI; 300 of 8643 endpoints miss, by 12.5 ns in all"}
   ], "figures": {}, "notes": []}
 }
}
REPORT
result=$(python3 "$here/noise.py" --row run2 "$scratch/noise_passing.json" 2>&1)
if [[ $result == $'run2\t5.8\t0.0\t1.9\t0.0\t0.0\t0.0\t7000.0' ]]; then
  echo "PASS noise.row_passing"
else
  fail noise.row_passing "got: $result"
fi

# noise table: sample deviations of 2, 30, 1, 10, 3, 4 and 5
printf '%s\n' \
  "$(printf 'run\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\thold_endpoints\trouting_violations\tcell_area_um2')" \
  "$(printf 'first\t-10.0\t-100.0\t-1.5\t-20.0\t2.0\t0.0\t7000.0')" \
  "$(printf 'second\t-12\t-130\t-2.5\t-30\t5\t4\t7005')" \
  "$(printf 'third\t-14.0\t-160.0\t-3.5\t-40.0\t8.0\t8.0\t7010.0')" > "$scratch/noise_figures_hold.tsv"
expected='| -10.0 | -12.0 | -14.0 | 2.00 | 4.66 |
| -100.0 | -130.0 | -160.0 | 30.00 | 69.90 |
| -1.5 | -2.5 | -3.5 | 1.00 | 2.33 |
| -20.0 | -30.0 | -40.0 | 10.00 | 23.30 |
| 2.0 | 5.0 | 8.0 | 3.00 | 6.99 |
| 0.0 | 4.0 | 8.0 | 4.00 | 9.32 |
| 7000.0 | 7005.0 | 7010.0 | 5.00 | 11.65 |'
noise_hold_table_ran=
if result=$(python3 "$here/noise.py" --table "$scratch/noise_figures_hold.tsv" 2>&1); then
  noise_hold_table_ran=1
fi
if [[ $(sed 's/^|[^|]*|/|/' <<<"$result") == *"$expected"* && $(grep -c '^|' <<<"$result") == 9 ]]; then
  echo "PASS noise.table_hold"
else
  fail noise.table_hold "got: $result"
fi

# the first freeze's header of five columns
printf '%s\n' '# three runs' \
  "$(printf 'run\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\trouting_violations\tcell_area_um2')" \
  '# placement density 0.80 and up' \
  "$(printf 'first\t-10.0\t-100.0\t-1.5\t0.0\t7000.0')" \
  "$(printf 'second\t-12\t-130\t-2.5\t4\t7005')" \
  "$(printf 'third\t-14.0\t-160.0\t-3.5\t8.0\t7010.0')" > "$scratch/noise_figures.tsv"
expected='| -10.0 | -12.0 | -14.0 | 2.00 | 4.66 |
| -100.0 | -130.0 | -160.0 | 30.00 | 69.90 |
| -1.5 | -2.5 | -3.5 | 1.00 | 2.33 |
| 0.0 | 4.0 | 8.0 | 4.00 | 9.32 |
| 7000.0 | 7005.0 | 7010.0 | 5.00 | 11.65 |'
noise_table_ran=
if result=$(python3 "$here/noise.py" --table "$scratch/noise_figures.tsv" 2>&1); then
  noise_table_ran=1
fi
if [[ $(sed 's/^|[^|]*|/|/' <<<"$result") == *"$expected"* && $(grep -c '^|' <<<"$result") == 7 ]]; then
  echo "PASS noise.table"
else
  fail noise.table "got: $result"
fi

# The first freeze's figures give the specification's allowances of 318 ps,
# 3,669 ps, 45 ps and zero violations, and an area sigma of 41.6 um2.
printf '%s\t%s\t%s\t%s\t%s\t%s\n' run setup_wns_ps setup_tns_ps hold_wns_ps routing_violations cell_area_um2 \
  baseline -114.6 -3702.0 -21.6 0.0 7085.9  0.80 -129.9 -3748.0 -67.3 0.0 7085.4 \
  0.81 -105.9 -4585.0 -24.1 0.0 7088.0  0.785 -330.5 -5286.0 -19.8 0.0 7192.7 \
  0.79 -247.2 -4346.0 -19.6 0.0 7119.5  0.82 -439.7 -7914.0 -45.3 0.0 7127.9 > "$scratch/noise_first_freeze.tsv"
result=$(python3 "$here/noise.py" --table "$scratch/noise_first_freeze.tsv" 2>&1)
allowances=$(awk -F' *[|] *' '/^[|] [^-f]/ {printf "%.0f ", $(NF - 1)} /^[|] standard-cell/ {printf "%.1f", $(NF - 2)}' <<<"$result")
if [[ $allowances == "318 3669 45 0 97 41.6" && $(grep -c '^|' <<<"$result") == 7 ]]; then
  echo "PASS noise.table_first_freeze"
else
  fail noise.table_first_freeze "allowances '$allowances' from: $result"
fi

# bad input must stop it with a message and no output
# a planted file that is unchanged or no longer JSON would pass for the wrong reason
noise_refuses() {
  local name=$1 ran=$2 good=$3 planted=$4 output
  shift 4
  if [ -z "$ran" ]; then
    fail "$name" "the script failed on good input"
  elif cmp -s "$good" "$planted"; then
    fail "$name" "the planted file is unchanged"
  elif [[ $planted == *.json ]] && ! python3 -m json.tool "$planted" > /dev/null 2>&1; then
    fail "$name" "the planted report is not JSON"
  elif output=$(python3 "$here/noise.py" "$@" "$planted" 2> "$scratch/noise_error.txt"); then
    fail "$name" "it exited 0: $output"
  elif [ -n "$output" ]; then
    fail "$name" "it printed: $output"
  elif [ ! -s "$scratch/noise_error.txt" ]; then
    fail "$name" "it stopped without a message"
  else
    echo "PASS $name"
  fi
}

report=$scratch/noise_report.json
sed '/hold_slack_func_\|"hold\/func\//d' "$report" > "$scratch/noise_no_hold.json"
noise_refuses noise.row_no_hold "$noise_row_ran" "$report" "$scratch/noise_no_hold.json" --row run1
sed '/"router_violations"/d' "$report" > "$scratch/noise_no_router.json"
noise_refuses noise.row_no_router "$noise_row_ran" "$report" "$scratch/noise_no_router.json" --row run1
sed 's/; 6 of 13105 endpoints miss, by 0.2172 ns in all//' "$report" > "$scratch/noise_no_total.json"
noise_refuses noise.row_no_total "$noise_row_ran" "$report" "$scratch/noise_no_total.json" --row run1
sed 's/; 2 of 6394 endpoints miss, by 0.0121 ns in all//' "$report" > "$scratch/noise_no_hold_total.json"
noise_refuses noise.row_no_hold_total "$noise_row_ran" "$report" "$scratch/noise_no_hold_total.json" --row run1

figures=$scratch/noise_figures.tsv
sed 's/\t7010\.0$//' "$figures" > "$scratch/noise_four.tsv"
noise_refuses noise.table_four_numbers "$noise_table_ran" "$figures" "$scratch/noise_four.tsv" --table
sed 's/\t-2\.5\t/\tnone\t/' "$figures" > "$scratch/noise_word.tsv"
noise_refuses noise.table_word "$noise_table_ran" "$figures" "$scratch/noise_word.tsv" --table
sed 's/\t-2\.5\t/\tnan\t/' "$figures" > "$scratch/noise_nan.tsv"
noise_refuses noise.table_nan "$noise_table_ran" "$figures" "$scratch/noise_nan.tsv" --table
sed 's/\thold_wns_ps\t/\thold_ws_ps\t/' "$figures" > "$scratch/noise_header.tsv"
noise_refuses noise.table_header "$noise_table_ran" "$figures" "$scratch/noise_header.tsv" --table
sed '/^third\t/d' "$figures" > "$scratch/noise_two_rows.tsv"
noise_refuses noise.table_two_rows "$noise_table_ran" "$figures" "$scratch/noise_two_rows.tsv" --table
figures=$scratch/noise_figures_hold.tsv
sed 's/\t8\.0\t8\.0\t7010\.0$/\t8.0\t7010.0/' "$figures" > "$scratch/noise_hold_six.tsv"
noise_refuses noise.table_hold_six_numbers "$noise_hold_table_ran" "$figures" "$scratch/noise_hold_six.tsv" --table
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' run setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps routing_violations cell_area_um2 \
  first -10.0 -100.0 -1.5 -20.0 0.0 7000.0  second -12 -130 -2.5 -30 4 7005 \
  third -14.0 -160.0 -3.5 -40.0 8.0 7010.0 > "$scratch/noise_mixed_header.tsv"
noise_refuses noise.table_mixed_header "$noise_hold_table_ran" "$figures" "$scratch/noise_mixed_header.tsv" --table

# hold_loss: twelve same-net losses from 0.5 to 21 ps take ranks 6, 11 and 12,
# six other-net pins take ranks 3, 6 and 6, and their gains of 5.5 ps or more
# must still give a margin of 0
printf '%s\t%s\t%s\n' endpoint setup_ps hold_ps \
  u1/SI 90 12.0  u2/SI 90 30.5  u3/SI 90 8.0  u4/SI 90 15.0  u5/SI 90 6.5  u6/SI 90 20.0 \
  u7/SI 90 10.0  u8/SI 90 5.0  u9/SI 90 18.0  u10/SI 90 25.0  u11/SI 90 9.5  u12/SI 90 14.0 \
  u13/SI 90 7.0  u14/SI 90 11.0  u15/SI 90 3.0  u16/SI 90 -2.0  u17/SI 90 4.5  u18/SI 90 0.5 \
  u19/SI 90 9.0  u20/SI 90 8.0  u21/SI 90 1e30  u22/SI 90 50.0 > "$scratch/hold_earlier.tsv"
printf '%s\t%s\t%s\n' endpoint setup_ps hold_ps \
  u1/SI 80 9.0  u2/SI 80 18.0  u3/SI 80 7.0  u4/SI 80 7.5  u5/SI 80 6.0  u6/SI 80 11.0 \
  u7/SI 80 6.0  u8/SI 80 2.5  u9/SI 80 -3.0  u10/SI 80 19.0  u11/SI 80 4.0  u12/SI 80 4.0 \
  u13/SI 80 13.5  u14/SI 80 16.5  u15/SI 80 11.0  u16/SI 80 10.0  u17/SI 80 11.5  u18/SI 80 10.0 \
  u20/SI 80 none  u21/SI 80 4.0  u22/SI 80 0.0 > "$scratch/hold_routed.tsv"
printf '%s\t%s\t%s\n' endpoint launch same_leaf \
  u1/SI u0 1  u2/SI u1 1  u3/SI u2 1  u4/SI u3 1  u5/SI u4 1  u6/SI u5 1 \
  u7/SI u6 1  u8/SI u7 1  u9/SI u8 1  u10/SI u9 1  u11/SI u10 1  u12/SI u11 1 \
  u13/SI u12 0  u14/SI u13 0  u15/SI u14 0  u16/SI u15 0  u17/SI u16 0  u18/SI u17 0 \
  u19/SI u18 1  u20/SI u19 0  u21/SI u20 1 > "$scratch/hold_links.tsv"
expected=$(
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' \
    link pins p50_loss_ps p90_loss_ps p99_loss_ps max_loss_ps margin_ps \
    same_clock_net 12 5.5 12.5 21.0 21.0 25 \
    other_clock_net 6 -8.0 -5.5 -5.5 -5.5 0
  printf 'unmatched\t3\n'
)
hold_loss_ran=
result=$(tclsh "$here/hold_loss_by_link.tcl" "$scratch"/hold_{earlier,routed,links}.tsv 2>&1)
if [[ $result == "$expected" ]]; then
  echo "PASS hold_loss.by_link"
  hold_loss_ran=1
else
  fail hold_loss.by_link "got: $result"
fi

# Bad input must stop the script with a message. These count only after the
# good tables gave a table, because a script that cannot run also exits non-zero.
refuses() {
  local name=$1 word=$2 message
  shift 2
  if [ -z "$hold_loss_ran" ]; then
    fail "$name" "the script gave no table on good input"
  elif message=$(tclsh "$here/hold_loss_by_link.tcl" "$@" 2>&1 > /dev/null); then
    fail "$name" "it exited 0"
  elif [ -z "$message" ]; then
    fail "$name" "it stopped without a message"
  elif [[ $message != *"$word"* ]]; then
    fail "$name" "the message does not name $word: $message"
  else
    echo "PASS $name"
  fi
}
sed 's/^u3\/SI\tu2\t1$/u3\/SI\tu2\t2/' "$scratch/hold_links.tsv" > "$scratch/hold_links_bad.tsv"
if cmp -s "$scratch/hold_links.tsv" "$scratch/hold_links_bad.tsv"; then
  fail hold_loss.same_leaf_value "the planted links table is unchanged"
else
  refuses hold_loss.same_leaf_value same_leaf "$scratch"/hold_{earlier,routed,links_bad}.tsv
fi
sed 's/^u4\/SI\tu3\t1$/u4\/SI\tu3\tyes/' "$scratch/hold_links.tsv" > "$scratch/hold_links_word.tsv"
refuses hold_loss.same_leaf_word same_leaf "$scratch"/hold_{earlier,routed,links_word}.tsv
sed 's/^u20\/SI\tu19\t0$/u20\/SI\tu19\t2/' "$scratch/hold_links.tsv" > "$scratch/hold_links_unmatched.tsv"
refuses hold_loss.same_leaf_unmatched same_leaf "$scratch"/hold_{earlier,routed,links_unmatched}.tsv
cut -f1,2 "$scratch/hold_routed.tsv" > "$scratch/hold_no_column.tsv"
refuses hold_loss.missing_column hold_ps "$scratch"/hold_{earlier,no_column,links}.tsv
printf 'endpoint\tsetup_ps\thold_ps\nv1/SI\t80\t2.0\nv2/SI\t80\t1.0\n' > "$scratch/hold_elsewhere.tsv"
refuses hold_loss.no_common_pin "" "$scratch"/hold_{earlier,elsewhere,links}.tsv

# signoff configuration of each full-size run
signoff_config() {
  make -n -s -C "$here" "signoff-$1" 2> /dev/null | grep -o 'signoff/[a-z_]*\.toml' | head -n 1
}
for pair in "vu-tpi vu_tpi" "vu-baseline vu" "vu-noise-0.80 vu"; do
  read -r run config <<<"$pair"
  found=$(signoff_config "$run")
  if [ "$found" = "signoff/$config.toml" ]; then
    echo "PASS signoff_config.$run: $found"
  else
    fail "signoff_config.$run" "make signoff-$run reads '${found:-nothing}', not signoff/$config.toml"
  fi
done


# settle timing: a small placed block with its clock tree passes, and each
# planted fault fails: a late fall of scan_en, an early rise, the SE pin of
# a scan flop or a clock gate cut from scan_en, a result with a line that is
# not read or without its end, and an unreadable SPEF
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
settle=$scratch/settle
mkdir -p "$settle"
settle_odb=$settle/block.odb
rm -f "$settle_odb"
ODB=$settle_odb openroad -exit -no_init -no_splash "$root/tests/cases/settle/build.tcl" > "$settle/build.log" 2>&1

# settle_run NAME ODB [OPTION...]: the script's output in NAME.txt, its exit status returned
settle_script=$here/settle_timing.sh
settle_run() {
  local name=$1 odb=$2
  shift 2
  VU_CORE_PERIOD_PS=2000 "$settle_script" "$odb" --parasitics placement --out "$settle/$name" "$@" \
    > "$settle/$name.txt" 2>&1
}

# A controller cycle is 2,666.7 ps at this period. The worst setup slack is
# at a rising-edge flop or clock gate and the worst hold at a falling-edge
# flop, each less than one controller cycle; a wider window would show above it.
settle_ran=
if [ ! -s "$settle_odb" ]; then
  fail settle_timing.pass "the test block was not built, see $settle/build.log"
elif settle_run pass "$settle_odb" && grep -q '^PASS settle_timing$' "$settle/pass.txt" &&
     [ "$(grep -c '^PASS \(slow\|fast\): ' "$settle/pass.txt")" -eq 2 ] &&
     [ "$(grep -c ': SE pins reached from scan_en: 8 of 8 scan flops, 1 of 1 clock gates$' "$settle/pass.txt")" -eq 2 ] &&
     [ "$(grep -cE ': setup worst (2[0-5][0-9][0-9]|26[0-5][0-9])\.[0-9] ps at (r0|r1|g0|m0|c0|cg)/SE, 9 of 9 ' "$settle/pass.txt")" -eq 2 ] &&
     [ "$(grep -cE ': hold worst (2[0-5][0-9][0-9]|26[0-5][0-9])\.[0-9] ps at (f0|m1|c1)/SE, 9 of 9 ' "$settle/pass.txt")" -eq 2 ]; then
  echo "PASS settle_timing.pass: $(grep '^PASS slow' "$settle/pass.txt")"
  settle_ran=1
else
  fail settle_timing.pass "$(tr '\n' ' ' < "$settle/pass.txt")"
fi

# settle_refuses NAME REASON ODB [OPTION...]: a FAIL that names REASON and a non-zero exit
settle_refuses() {
  local name=$1 reason=$2
  shift 2
  if [ -z "$settle_ran" ]; then
    fail "$name" "the script did not pass on the good block"
  elif settle_run "$name" "$@"; then
    fail "$name" "it exited 0: $(tr '\n' ' ' < "$settle/$name.txt")"
  elif ! grep -q '^FAIL settle_timing$' "$settle/$name.txt" || ! grep -q "^FAIL [a-z]*: .*$reason" "$settle/$name.txt"; then
    fail "$name" "no FAIL line names '$reason': $(tr '\n' ' ' < "$settle/$name.txt")"
  else
    echo "PASS $name: $(grep -m1 "^FAIL [a-z]*: .*$reason" "$settle/$name.txt")"
  fi
}

# scan_en falls a controller cycle late, and rises at the clock's fall
sed 's/-max \[expr {\$capture_period - 2 \* \$controller}\]/-max [expr {$capture_period - $controller}]/' \
  "$here/vu_settle.sdc" > "$settle/late.sdc"
sed 's/-min \$controller/-min 0/' "$here/vu_settle.sdc" > "$settle/early.sdc"
for plant in late:setup early:hold; do
  sdc=${plant%:*}
  if cmp -s "$here/vu_settle.sdc" "$settle/$sdc.sdc"; then
    fail "settle_timing.$sdc" "the planted SDC is unchanged"
  else
    settle_refuses "settle_timing.$sdc" "${plant#*:} slack -" "$settle_odb" --sdc "$settle/$sdc.sdc"
  fi
done

# SE pins moved off scan_en: a scan flop's onto test_mode, a clock gate's left open
cat > "$settle/cut.tcl" <<'CUT'
read_db $::env(ODB)
set block [ord::get_db_block]
set pin [[$block findInst $::env(INST)] findITerm SE]
$pin disconnect
if {$::env(NET) ne ""} { $pin connect [$block findNet $::env(NET)] }
write_db $::env(ODB_OUT)
CUT
for plant in r1:test_mode cg:; do
  inst=${plant%:*}
  rm -f "$settle/cut_$inst.odb"
  ODB=$settle_odb INST=$inst NET=${plant#*:} ODB_OUT=$settle/cut_$inst.odb \
    openroad -exit -no_init -no_splash "$settle/cut.tcl" > "$settle/cut_$inst.log" 2>&1
  if [ ! -s "$settle/cut_$inst.odb" ]; then
    fail "settle_timing.cut_$inst" "the planted database was not written, see $settle/cut_$inst.log"
  else
    settle_refuses "settle_timing.cut_$inst" "pin checks missing (reach $inst/SE" "$settle/cut_$inst.odb"
  fi
done

# copies of the script whose result has a line it does not know, or no end
mkdir -p "$settle/copy"
cp "$here/settle_timing.sh" "$here/corner_liberty.tcl" "$settle/copy/"
settle_script=$settle/copy/settle_timing.sh
for plant in extra:"lines not read" no_end:"the result is incomplete"; do
  name=${plant%%:*}
  case $name in
    extra) sed 's/^puts \$out end$/puts $out "note\\tsomething"\nputs $out end/' "$here/settle_timing.tcl" ;;
    no_end) sed '/^puts \$out end$/d' "$here/settle_timing.tcl" ;;
  esac > "$settle/copy/settle_timing.tcl"
  if cmp -s "$here/settle_timing.tcl" "$settle/copy/settle_timing.tcl"; then
    fail "settle_timing.result_$name" "the planted script is unchanged"
  else
    settle_refuses "settle_timing.result_$name" "${plant#*:}" "$settle_odb" --sdc "$here/vu_settle.sdc"
  fi
done
settle_script=$here/settle_timing.sh

# a corner whose session cannot run
: > "$settle/empty.spef"
settle_refuses settle_timing.bad_spef "the session stopped" "$settle_odb" --spef "$settle/empty.spef" "$settle/missing.spef"

exit $status
