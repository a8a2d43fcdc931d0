#!/bin/sh
# Builds a clock tree on the inserted development block, runs reorder -stage cts
# and checks the clock-arrival order of its FLOATING runs from a timer session
# of its own.
root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/cases/tpi/dev-order
fixture=$root/tests/cases/tpi/dev-edit
work=${TPI_ORDER_WORK:-$root/build/dev-order}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# TPI_HOME may point the runs at another copy of the tool
tpi=${TPI_HOME:-$root}/bin/hahndorf-tpi
mkdir -p "$work"
failed=0

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1: $2"; failed=1; }

# a check script's result lines, given its exit status and log; an exit
# with no FAIL line fails as the named test
check_result() {
  local status=$1 log=$2 name=$3 pattern=$4
  grep -E "$pattern" "$log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    fail "$name" "exit status $status, see $log"
  fi
  [ $status -ne 0 ] && failed=1
}

# Leaf means of one clock differ by tenths of a picosecond on this tree. The
# check session reads the shift SDC alone with one scene per corner, while the
# tool takes the earliest arrival over every mode and corner. Case analysis
# reaches the clock network only at the clock gate's SE pin, which leaves its
# clock arc alone, so the modes differ by a constant half period on a
# falling-edge run. The 0.2 ps tolerance covers rounding and a 5% derate on
# leaf wire delays of a few picoseconds.
tolerance=0.2

check() {
  TOLERANCE_PS=$tolerance openroad -exit -no_init -no_splash -threads 3 "$here/check_order.tcl"
}

# A delay cell chosen in a later round saw the loads and wires left by the
# cells and moves of earlier rounds. Timed with the cells taken out at once,
# the 60 ps run's latest cells show up to 4.8 ps above the margin.
hold_tolerance=5

links() {
  ODB=$1.odb SDC=$fixture/shift.sdc SCANDEF=$1.scandef MARGIN_PS=60 TOLERANCE_PS=$hold_tolerance \
    openroad -exit -no_init -no_splash -threads 2 "$here/check_links.tcl"
}

# own cells of reorder against its report
cells_check() {
  ODB=$1 REPORT=$2 PREFIX=$3 openroad -exit -no_init -no_splash -threads 1 "$here/check_own_cells.tcl" > "$4" 2>&1
}

own_cells() {
  log=$work/check_cells_$2.log
  cells_check "$1.odb" "$1.report" "$2" "$log"
  check_result $? "$log" "${2}_check" '^(PASS|FAIL) '
}

# The flop output is timed in the written database, where the cells added
# after the isolation decision have changed its load and the wires around
# it. 10 ps and 0.02 of max_capacitance allow for that.
far_tolerance=10
load_tolerance=0.02

far_check() {
  ODB=$1 SCANDEF=$2 REPORT=$3 PREFIX=$4 EXPECT=$5 LINKS=$6 SDC_FUNC=$fixture/func.sdc SDC_SHIFT=$fixture/shift.sdc \
    SDC_CAPTURE=$fixture/capture.sdc TOLERANCE_PS=$far_tolerance LOAD_TOLERANCE=$load_tolerance \
    openroad -exit -no_init -no_splash -threads 2 "$here/check_far_links.tcl" > "$7" 2>&1
}

# far links of a run against the isolation rule
far_links() {
  log=$work/check_far_$2.log
  far_check "$1.odb" "$1.scandef" "$1.report" "$2" "$3" "$4" "$log"
  check_result $? "$log" "${2}_check" '^(PASS|FAIL|info: .*far links)'
}

# blockages over one end of a delayed link of a reorder result, then the
# same reorder on the blocked tree database
blocked_reorder() {
  end=$1
  base=$2
  name=$3
  shift 3
  log=$work/$name.log
  rm -f "$work/$name.odb" "$work/$name.link"
  ODB=$work/edt_cts.odb SCANDEF=$base.scandef REPORT=$base.report END=$end PREFIX=$name \
    ODB_OUT=$work/$name.odb LINK_OUT=$work/$name.link \
    openroad -exit -no_init -no_splash -threads 1 "$here/block_ends.tcl" > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|info: )' "$log"
  if [ $status -ne 0 ] || [ ! -f "$work/$name.link" ]; then
    grep -q '^FAIL ' "$log" || fail "${name}_blocked" "exit status $status, see $log"
    failed=1
    return 1
  fi
  sed -e "s|^set odb .*|set odb $work/$name.odb|" "$work/edt_cts.settings" > "$work/$name.settings"
  if "$tpi" reorder -stage cts -settings "$work/$name.settings" -set out_dir "$work/reorder_$name" \
       "$@" > "$work/reorder_$name.log" 2>&1 &&
     [ -f "$work/reorder_$name/edt.cts.odb" ] && [ -f "$work/reorder_$name/edt.cts.report" ]; then
    pass "${name}_reorder"
  else
    fail "${name}_reorder" "$(grep hahndorf-tpi: "$work/reorder_$name.log" | head -1)"
    return 1
  fi
  scan_out_after "$work/reorder_$name/edt.cts" "${name}_scan_out"
  return 0
}

fallback_check() {
  ODB=$1 REPORT=$2 PIN=$3 DRIVER=$4 EXPECT=$5 PREFIX=$6 \
    openroad -exit -no_init -no_splash -threads 1 "$here/check_fallback.tcl" > "$7" 2>&1
}

# the blocked link of a reorder result against the fallback rule
fallback_link() {
  log=$work/check_$1.log
  read -r pin driver < "$work/$1.link"
  fallback_check "$work/reorder_$1/edt.cts.odb" "$work/reorder_$1/edt.cts.report" "$pin" "$driver" "$2" "$1" "$log"
  check_result $? "$log" "${1}_check" '^(PASS|FAIL) '
}

# scan-out buffers of a database against the stitching rule; BEFORE is the
# tails file of the database that reorder started from
scan_out_rule() {
  log=$work/check_scan_out_$4.log
  ODB=$1 SCANDEF=$2 REPORT=$3 PREFIX=$4 BEFORE=$5 TAILS_OUT=$6 \
    openroad -exit -no_init -no_splash -threads 1 "$here/check_scan_out.tcl" > "$log" 2>&1
  check_result $? "$log" "${4}_check" '^(PASS|FAIL|info: .*(tail|scan-out))'
}

scan_out_after() {
  scan_out_rule "$1.odb" "$1.scandef" "$1.report" "$2" "$work/tails_cts.txt" ""
}

# value of one setting in a report
setting() {
  awk -F '\t' -v key="$2" '/^== / { on = ($0 == "== settings ==") }
    on && $1 == key { print $2; count++ } END { exit count != 1 }' "$1" 2>/dev/null
}

same_margins() {
  if ! margin=$(setting "$1" hold_margin_ps) || ! leaf_margin=$(setting "$1" hold_margin_leaf_ps); then
    echo "no single hold_margin_ps and hold_margin_leaf_ps row in the settings of $1"
    return 1
  fi
  if ! awk -v a="$margin" -v b="$leaf_margin" \
       'BEGIN { number = "^[0-9]+([.][0-9]*)?$"; exit !(a ~ number && b ~ number && a + 0 == b + 0) }'; then
    echo "hold_margin_leaf_ps '$leaf_margin', hold_margin_ps '$margin'"
    return 1
  fi
}

# exit status 2, one error line naming the key, nothing written
refused_input() {
  errors=$(grep -c '^hahndorf-tpi: error:' "$1" 2>/dev/null)
  message=$(grep '^hahndorf-tpi: error:' "$1" 2>/dev/null | head -1)
  written=$(find "$3" -type f 2>/dev/null | head -1)
  if [ "$2" != 2 ]; then
    echo "exit status '$2', 2 expected"
  elif [ "$errors" != 1 ]; then
    echo "'$errors' lines start with hahndorf-tpi: error:"
  elif ! echo "$message" | grep -q hold_margin_leaf_ps; then
    echo "message does not name hold_margin_leaf_ps: $message"
  elif [ -n "$written" ]; then
    echo "wrote $written"
  else
    return 0
  fi
  return 1
}

# fixture: 5 domains of 20 flops plus the synchroniser, 102 scan flops
rm -rf "$work/out" "$work/reorder" "$work/reorder_mend" "$work/reorder_far" "$work/reorder_spread" "$work/reorder_leaf" \
  "$work/reorder_negative" "$work/reorder_deep" "$work/reorder_short_fallback" "$work/reorder_far_fallback" \
  "$work/reorder_no_site" "$work/short_fallback.link" "$work/far_fallback.link" "$work/no_site.link"
if python3 "$fixture/gen_fixture.py" --flops 20 --chains 4 --top edt "$work/edt.v" &&
   NETLIST=$work/edt.v TOP=edt ODB=$work/edt.odb NETLIST_OUT=$work/edt_placed.v UTIL=65 \
   openroad -exit -no_init -no_splash -threads 3 "$fixture/place.tcl" > "$work/place.log" 2>&1; then
  pass order_place
else
  fail order_place "placement failed, see $work/place.log"
  exit 1
fi

slow=$(ls "$platform"/lib/NLDM/*RVT_SS*.lib* | grep -v -e SRAM -e FAKE | tr '\n' ' ')
fast=$(ls "$platform"/lib/NLDM/*RVT_FF*.lib* | grep -v -e SRAM -e FAKE -e 250407 | tr '\n' ' ')
cat > "$work/edt.settings" <<SETTINGS
set design edt
set odb $work/edt.odb
set verilog $work/edt_placed.v
set lef {$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef}
set liberty_slow {$slow}
set liberty_fast {$fast}
set sdc_func $fixture/func.sdc
set sdc_shift $fixture/shift.sdc
set sdc_capture $fixture/capture.sdc
set out_dir $work/out
set chains 4
set scan_clock core_clk
set capture_order {core_clk mem_clk cfg_clk}
set tpff_ratio 10
set threads 2
SETTINGS

if "$tpi" insert -settings "$work/edt.settings" > "$work/insert.log" 2>&1 &&
   [ -f "$work/out/edt.odb" ] && [ -f "$work/out/edt.scandef" ]; then
  pass order_insert
else
  fail order_insert "$(grep hahndorf-tpi: "$work/insert.log" | head -1)"
  exit 1
fi

# clock tree
if ODB=$work/out/edt.odb SDC=$fixture/func.sdc ODB_OUT=$work/edt_cts.odb NETLIST_OUT=$work/edt_cts.v \
   openroad -exit -no_init -no_splash -threads 3 "$here/cts.tcl" > "$work/cts.log" 2>&1; then
  pass order_cts
else
  fail order_cts "clock tree synthesis failed, see $work/cts.log"
  exit 1
fi

# scan-out buffers after the tree, and the tails that every reorder starts from
rm -f "$work/tails_cts.txt"
scan_out_rule "$work/edt_cts.odb" "$work/out/edt.scandef" "$work/out/edt.report" cts_scan_out "" "$work/tails_cts.txt"

sed -e "s|^set odb .*|set odb $work/edt_cts.odb|" -e "s|^set verilog .*|set verilog $work/edt_cts.v|" \
  -e "s|^set out_dir .*|set out_dir $work/reorder|" "$work/edt.settings" > "$work/edt_cts.settings"
echo "set scandef $work/out/edt.scandef" >> "$work/edt_cts.settings"
result=$work/reorder/edt.cts

# reorder with the default margins
if "$tpi" reorder -stage cts -settings "$work/edt_cts.settings" > "$work/reorder.log" 2>&1 &&
   [ -f "$result.scandef" ] && [ -f "$result.odb" ] && [ -f "$result.report" ]; then
  pass order_reorder_cts
  ODB=$result.odb SDC=$fixture/shift.sdc SCANDEF=$result.scandef BEFORE=$work/out/edt.scandef \
    REPORT=$result.report PREFIX=order check > "$work/check.log" 2>&1
  check_result $? "$work/check.log" order_check '^(PASS|FAIL) '
  own_cells "$result" order_cells
  scan_out_after "$result" order_scan_out
else
  fail order_reorder_cts "$(grep hahndorf-tpi: "$work/reorder.log" | head -1)"
fi

# A 60 ps hold margin makes reorder swap neighbours after the ordering. The
# check undoes the swaps listed in the report, latest first, before it looks
# at the order.
mended=$work/reorder_mend/edt.cts
if "$tpi" reorder -stage cts -settings "$work/edt_cts.settings" \
     -set out_dir "$work/reorder_mend" -set hold_margin_ps 60 > "$work/reorder_mend.log" 2>&1 &&
   [ -f "$mended.scandef" ] && [ -f "$mended.report" ]; then
  swaps=$(grep -c '^swap' "$mended.report")
  if [ "$swaps" -gt 0 ]; then
    pass mended_reorder_swaps
  else
    fail mended_reorder_swaps "no swap rows, so the undo path is not exercised"
  fi
  ODB=$mended.odb SDC=$fixture/shift.sdc SCANDEF=$mended.scandef BEFORE=$work/out/edt.scandef \
    REPORT=$mended.report PREFIX=mended check > "$work/check_mend.log" 2>&1
  check_result $? "$work/check_mend.log" mended_check '^(PASS|FAIL) '
  own_cells "$mended" mended_cells
  scan_out_after "$mended" mended_scan_out
  far_links "$mended" mended_rule "" ""
else
  fail mended_reorder "$(grep hahndorf-tpi: "$work/reorder_mend.log" | head -1)"
fi

# With 1 um of allowed displacement most scan inputs are far links. A 5 ns
# setup margin is above the slack of every flop output in every mode, so
# each far link gets an isolating buffer, and the swaps that follow feed
# many of them from another flop. The margin also leaves no scan input room
# for a delay cell.
far=$work/reorder_far/edt.cts
if "$tpi" reorder -stage cts -settings "$work/edt_cts.settings" -set out_dir "$work/reorder_far" \
     -set hold_margin_ps 60 -set max_displacement_um 1 -set setup_margin_ps 5000 > "$work/reorder_far.log" 2>&1 &&
   [ -f "$far.scandef" ] && [ -f "$far.odb" ] && [ -f "$far.report" ]; then
  pass far_reorder
  swaps=$(grep -c '^swap	' "$far.report")
  removed=$(grep -c '^removed	' "$far.report")
  if [ "$swaps" -gt 0 ] && [ "$removed" -gt 0 ]; then
    pass far_reorder_removes
  else
    fail far_reorder_removes "$swaps swap rows, $removed removed rows, so no swap freed an isolating buffer"
  fi
  own_cells "$far" far_cells
  scan_out_after "$far" far_scan_out
  REPORT=$far.report LEAF_MARGIN_PS=$(setting "$far.report" hold_margin_leaf_ps) PREFIX=far_links links "$far" > "$work/check_links_far.log" 2>&1
  check_result $? "$work/check_links_far.log" far_links_check '^(PASS|FAIL) '
  far_links "$far" far_rule isolated "$work/far_links.tsv"
else
  fail far_reorder "$(grep hahndorf-tpi: "$work/reorder_far.log" | head -1)"
fi

# the same with the fixture's setup margin: flops drive their far links
spread=$work/reorder_spread/edt.cts
if "$tpi" reorder -stage cts -settings "$work/edt_cts.settings" -set out_dir "$work/reorder_spread" \
     -set hold_margin_ps 60 -set max_displacement_um 1 > "$work/reorder_spread.log" 2>&1 &&
   [ -f "$spread.scandef" ] && [ -f "$spread.odb" ] && [ -f "$spread.report" ]; then
  pass spread_reorder
  own_cells "$spread" spread_cells
  scan_out_after "$spread" spread_scan_out
  far_links "$spread" spread_rule "" "$work/spread_links.tsv"
else
  fail spread_reorder "$(grep hahndorf-tpi: "$work/reorder_spread.log" | head -1)"
fi

# Every free site within eight times max_displacement_um of the driver of
# a short delayed link of the spread run is blocked, so its delay cell must
# go beside the scan input. The far link case blocks the scan input end.
if [ -f "$spread.report" ]; then
  blocked_reorder driver "$spread" short_fallback -set hold_margin_ps 60 -set max_displacement_um 1 &&
    fallback_link short_fallback input
  blocked_reorder input "$spread" far_fallback -set hold_margin_ps 60 -set max_displacement_um 1 &&
    fallback_link far_fallback driver
else
  fail short_fallback_blocked "no spread run to block"
  fail far_fallback_blocked "no spread run to block"
fi

# A 120 ps margin needs more than one delay cell on some links, so later
# rounds come back to them. One of those links gets both ends blocked.
deep=$work/reorder_deep/edt.cts
if "$tpi" reorder -stage cts -settings "$work/edt_cts.settings" -set out_dir "$work/reorder_deep" \
     -set hold_margin_ps 120 -set max_displacement_um 1 > "$work/reorder_deep.log" 2>&1 &&
   [ -f "$deep.scandef" ] && [ -f "$deep.odb" ] && [ -f "$deep.report" ]; then
  pass deep_reorder
  scan_out_after "$deep" deep_scan_out
  if blocked_reorder both "$deep" no_site -set hold_margin_ps 120 -set max_displacement_um 1; then
    fallback_link no_site unmended
    upsizes=$(grep -c '^upsize	' "$work/reorder_no_site/edt.cts.report")
    if [ "$upsizes" -gt 0 ]; then
      pass no_site_later_rounds
    else
      fail no_site_later_rounds "no upsize rows, so no round after the first ran"
    fi
  fi
else
  fail deep_reorder "$(grep hahndorf-tpi: "$work/reorder_deep.log" | head -1)"
fi

# no margin on links within one leaf
leaf=$work/reorder_leaf/edt.cts
"$tpi" reorder -stage cts -settings "$work/edt_cts.settings" -set out_dir "$work/reorder_leaf" \
  -set hold_margin_ps 60 -set hold_margin_leaf_ps 0 > "$work/reorder_leaf.log" 2>&1
leaf_status=$?
if [ $leaf_status -eq 0 ] && [ -f "$leaf.scandef" ] && [ -f "$leaf.odb" ] && [ -f "$leaf.report" ]; then
  pass leaf_reorder
  if [ "$(setting "$leaf.report" hold_margin_ps)" = 60 ] && [ "$(setting "$leaf.report" hold_margin_leaf_ps)" = 0 ]; then
    pass leaf_margin_settings
  else
    fail leaf_margin_settings "settings section does not give hold_margin_ps 60 and hold_margin_leaf_ps 0"
  fi
  REPORT=$leaf.report LEAF_MARGIN_PS=0 LINKS=$work/leaf_links.tsv PREFIX=links \
    links "$leaf" > "$work/check_links.log" 2>&1
  check_result $? "$work/check_links.log" links_check '^(PASS|FAIL) '
  own_cells "$leaf" leaf_cells
  scan_out_after "$leaf" leaf_scan_out
  leaf_delays=$(grep -c '^delay	' "$leaf.report")
  mended_delays=$(grep -c '^delay	' "$mended.report" 2>/dev/null)
  if [ -n "$mended_delays" ] && [ "$leaf_delays" -le "$mended_delays" ]; then
    pass leaf_fewer_delays
  else
    fail leaf_fewer_delays "$leaf_delays delay rows against '$mended_delays' with a 60 ps leaf margin"
  fi
else
  fail leaf_reorder "exit status $leaf_status, $(grep hahndorf-tpi: "$work/reorder_leaf.log" | head -1)"
fi

if reason=$(same_margins "$result.report"); then
  pass leaf_margin_default
else
  fail leaf_margin_default "$reason"
fi

"$tpi" reorder -stage cts -settings "$work/edt_cts.settings" -set out_dir "$work/reorder_negative" \
  -set hold_margin_leaf_ps -5 > "$work/reorder_negative.log" 2>&1
negative_status=$?
if reason=$(refused_input "$work/reorder_negative.log" $negative_status "$work/reorder_negative"); then
  pass leaf_margin_negative
else
  fail leaf_margin_negative "$reason"
fi

# bad inputs: the check must report each one
expect_flagged() {
  name=$1
  log=$2
  pattern=$3
  ran=${4:-'^PASS bad_arrivals_found'}
  if grep -q "$ran" "$log" && grep -Eq "$pattern" "$log"; then
    pass "$name"
  else
    fail "$name" "the check did not report it, see $log"
  fi
}

ODB=$work/edt_cts.odb SDC=$fixture/shift.sdc SCANDEF=$work/out/edt.scandef PREFIX=bad \
  check > "$work/bad_insert.log" 2>&1
expect_flagged order_check_flags_insert_order "$work/bad_insert.log" \
  '^FAIL bad_leaves_(contiguous|by_arrival)'

if [ -f "$result.scandef" ]; then
  awk '/^ *\+ FLOATING / {
         count = (split($0, word, " ") - 2) / 9
         line = "  + FLOATING"
         for (group = count - 1; group >= 0; group--)
           for (k = 3; k < 12; k++) line = line " " word[group * 9 + k]
         print line; next }
       { print }' "$result.scandef" > "$work/bad_reversed.scandef"
  ODB=$result.odb SDC=$fixture/shift.sdc SCANDEF=$work/bad_reversed.scandef PREFIX=bad \
    check > "$work/bad_reversed.log" 2>&1
  expect_flagged order_check_flags_reversed_runs "$work/bad_reversed.log" '^FAIL bad_leaves_by_arrival'

  awk '/^ *\+ FLOATING / {
         count = (split($0, word, " ") - 2) / 9
         line = "  + FLOATING"
         for (group = 1; group <= count; group++)
           for (k = 3; k < 12; k++) line = line " " word[(group % count) * 9 + k]
         print line; next }
       { print }' "$result.scandef" > "$work/bad_rotated.scandef"
  ODB=$result.odb SDC=$fixture/shift.sdc SCANDEF=$work/bad_rotated.scandef PREFIX=bad \
    check > "$work/bad_rotated.log" 2>&1
  expect_flagged order_check_flags_split_leaf "$work/bad_rotated.log" '^FAIL bad_leaves_contiguous'
else
  fail order_check_flags_reversed_runs "no reordered SCANDEF to alter"
  fail order_check_flags_split_leaf "no reordered SCANDEF to alter"
fi

REPORT=$mended.report LEAF_MARGIN_PS=0 PREFIX=bad links "$mended" > "$work/bad_leaf_delays.log" 2>&1
expect_flagged links_check_flags_same_net_delays "$work/bad_leaf_delays.log" '^FAIL bad_delay_rows' '^PASS bad_traced'

pin=$(awk -F '\t' '$3 == 1 { print $1; exit }' "$work/leaf_links.tsv" 2>/dev/null)
if [ -f "$leaf.report" ] && [ -n "$pin" ]; then
  awk -v row="$pin	shift_hold	SLACK	shift hold -3.0 ps below the 60 ps margin after reorder" \
    '{ print } /^== refused ==$/ { getline; print; print row }' "$leaf.report" > "$work/bad_refused.report"
  REPORT=$work/bad_refused.report LEAF_MARGIN_PS=0 PREFIX=bad links "$leaf" > "$work/bad_refused.log" 2>&1
  expect_flagged links_check_flags_refused_margin "$work/bad_refused.log" '^FAIL bad_refused_margins' '^PASS bad_traced'
else
  fail links_check_flags_refused_margin "no same-net link in $work/leaf_links.tsv or no report to alter"
fi

# A removed row for a cell still placed, a delay row for a missing cell and
# a row cut short, in one report.
cell=$(awk -F '\t' '$1 == "isolate" { split($3, word, " "); print word[1]; exit }' "$far.report" 2>/dev/null)
if [ -n "$cell" ]; then
  awk -F '\t' -v OFS='\t' -v cell="$cell" '
    $1 == "isolate" && split($3, word, " ") == 2 && word[1] == cell {
      print "removed", cell, "no load after its scan input was fed from elsewhere"
      print "delay", $2, cell "_gone HB1xp67_ASAP7_75t_R"
      print "isolate", $2
      next }
    { print }' "$far.report" > "$work/bad_cells.report"
  cells_check "$far.odb" "$work/bad_cells.report" bad "$work/bad_cells.log"
  expect_flagged cells_check_flags_unparsed_row "$work/bad_cells.log" '^FAIL bad_rows_parsed' '^PASS bad_loaded'
  expect_flagged cells_check_flags_removed_present "$work/bad_cells.log" '^FAIL bad_removed_absent' '^PASS bad_loaded'
  expect_flagged cells_check_flags_missing_cell "$work/bad_cells.log" '^FAIL bad_rows_present' '^PASS bad_loaded'

  # scan input cut from its isolating buffer
  cat > "$work/bad_dangling.tcl" <<'TCL'
read_db $env(ODB)
set inst [[ord::get_db_block] findInst $env(CELL)]
foreach term [$inst getITerms] {
  if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
  foreach load [[$term getNet] getITerms] {
    if {$load ne $term} { $load disconnect }
  }
}
write_db $env(ODB_OUT)
TCL
  rm -f "$work/bad_dangling.odb"
  ODB=$far.odb CELL=$cell ODB_OUT=$work/bad_dangling.odb \
    openroad -exit -no_init -no_splash -threads 1 "$work/bad_dangling.tcl" > "$work/bad_dangling_write.log" 2>&1
  cells_check "$work/bad_dangling.odb" "$far.report" bad "$work/bad_dangling.log"
  expect_flagged cells_check_flags_dangling_buffer "$work/bad_dangling.log" "^FAIL bad_loaded: .*$cell " '^PASS bad_rows_parsed'
else
  for name in unparsed_row removed_present missing_cell dangling_buffer; do
    fail "cells_check_flags_$name" "no isolate row in $far.report to alter"
  done
fi

# cells of far links moved or taken out
cat > "$work/bad_far.tcl" <<'TCL'
read_db $env(ODB)
set block [ord::get_db_block]
proc net_of {inst direction} {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getIoType] eq $direction} { return [$term getNet] }
  }
  error "[$inst getName] has no $direction net"
}
proc other_inst {net inst direction} {
  foreach term [$net getITerms] {
    if {[$term getInst] ne $inst && [$term getIoType] eq $direction} { return [$term getInst] }
  }
  error "no $direction on [$net getName]"
}
if {$env(TO_DRIVER) ne ""} {
  set inst [$block findInst $env(TO_DRIVER)]
  $inst setLocation {*}[[other_inst [net_of $inst INPUT] $inst OUTPUT] getLocation]
}
if {$env(TO_LOAD) ne ""} {
  set inst [$block findInst $env(TO_LOAD)]
  $inst setLocation {*}[[other_inst [net_of $inst OUTPUT] $inst INPUT] getLocation]
}
if {$env(BYPASS) ne ""} {
  set inst [$block findInst $env(BYPASS)]
  set tapped [net_of $inst INPUT]
  foreach term [[net_of $inst OUTPUT] getITerms] {
    if {[$term getInst] ne $inst} { $term disconnect; $term connect $tapped }
  }
  odb::dbInst_destroy $inst
}
write_db $env(ODB_OUT)
TCL

# settings of a report changed
set_settings() {
  awk -F '\t' -v OFS='\t' -v margin="$2" -v ratio="$3" '/^== / { on = ($0 == "== settings ==") }
    on && $1 == "setup_margin_ps" { $2 = margin } on && $1 == "load_ratio" { $2 = ratio } { print }' "$1"
}

# a delay cell on a far link put beside its flop, with a 5 ns margin and a
# 0.05 load allowance
delay=$(awk -F '\t' '$5 != "" { split($5, cell, ","); print cell[1]; exit }' "$work/spread_links.tsv" 2>/dev/null)
if [ -f "$spread.report" ] && [ -n "$delay" ]; then
  set_settings "$spread.report" 5000 0.05 > "$work/bad_rule.report"
  rm -f "$work/bad_rule.odb"
  ODB=$spread.odb TO_DRIVER=$delay TO_LOAD= BYPASS= ODB_OUT=$work/bad_rule.odb \
    openroad -exit -no_init -no_splash -threads 1 "$work/bad_far.tcl" > "$work/bad_rule_write.log" 2>&1
  far_check "$work/bad_rule.odb" "$spread.scandef" "$work/bad_rule.report" bad "" "" "$work/bad_rule.log"
  expect_flagged far_check_flags_short_flop "$work/bad_rule.log" '^FAIL bad_unbuffered_slack' '^PASS bad_traced'
  expect_flagged far_check_flags_heavy_flop "$work/bad_rule.log" '^FAIL bad_unbuffered_load' '^PASS bad_traced'
  expect_flagged far_check_flags_delay_at_flop "$work/bad_rule.log" "^FAIL bad_delays_beside_input: .*delay cell $delay " '^PASS bad_traced'
else
  for name in short_flop heavy_flop delay_at_flop; do
    fail "far_check_flags_$name" "no delay cell on a far link in $work/spread_links.tsv to move"
  done
fi

# one isolating buffer taken out and another put beside its scan input, with
# no margin and the whole max_capacitance allowed
bypass=$(awk -F '\t' '$4 != "" { split($4, cell, ","); print cell[1]; exit }' "$work/far_links.tsv" 2>/dev/null)
moved=$(awk -F '\t' '$4 != "" && ++count == 2 { split($4, cell, ","); print cell[1]; exit }' "$work/far_links.tsv" 2>/dev/null)
if [ -f "$far.report" ] && [ -n "$moved" ]; then
  set_settings "$far.report" 0 1 > "$work/bad_isolation.report"
  rm -f "$work/bad_isolation.odb"
  ODB=$far.odb TO_DRIVER= TO_LOAD=$moved BYPASS=$bypass ODB_OUT=$work/bad_isolation.odb \
    openroad -exit -no_init -no_splash -threads 1 "$work/bad_far.tcl" > "$work/bad_isolation_write.log" 2>&1
  far_check "$work/bad_isolation.odb" "$far.scandef" "$work/bad_isolation.report" bad isolated "" "$work/bad_isolation.log"
  expect_flagged far_check_flags_unisolated "$work/bad_isolation.log" '^FAIL bad_all_isolated: 1 of' '^PASS bad_traced'
  expect_flagged far_check_flags_unneeded_buffer "$work/bad_isolation.log" '^FAIL bad_buffered_needed' '^PASS bad_traced'
  expect_flagged far_check_flags_buffer_at_input "$work/bad_isolation.log" "^FAIL bad_buffers_beside_flop: .*buffer $moved " '^PASS bad_traced'
else
  for name in unisolated unneeded_buffer buffer_at_input; do
    fail "far_check_flags_$name" "fewer than two isolating buffers in $work/far_links.tsv to alter"
  done
fi

if [ -f "$result.report" ]; then
  awk '/^== / { on = ($0 == "== edits ==") } !on' "$result.report" > "$work/bad_no_edits.report"
  cells_check "$result.odb" "$work/bad_no_edits.report" bad "$work/bad_no_edits.log"
  expect_flagged cells_check_flags_no_edits "$work/bad_no_edits.log" \
    '^FAIL bad_report_read: .*no edits section' '^FAIL bad_report_read'
else
  fail cells_check_flags_no_edits "no report to alter"
fi

# blocked links checked on the unblocked runs, where each delay cell sits
# at the preferred end
if [ -f "$work/short_fallback.link" ] && [ -f "$spread.report" ]; then
  read -r pin driver < "$work/short_fallback.link"
  fallback_check "$spread.odb" "$spread.report" "$pin" "$driver" input bad "$work/bad_short_fallback.log"
  expect_flagged short_fallback_check_flags_delay_at_driver "$work/bad_short_fallback.log" \
    '^FAIL bad_delay_beside_input' '^PASS bad_traced'
else
  fail short_fallback_check_flags_delay_at_driver "no blocked short link or no spread run"
fi
if [ -f "$work/far_fallback.link" ] && [ -f "$spread.report" ]; then
  read -r pin driver < "$work/far_fallback.link"
  fallback_check "$spread.odb" "$spread.report" "$pin" "$driver" driver bad "$work/bad_far_fallback.log"
  expect_flagged far_fallback_check_flags_delay_at_input "$work/bad_far_fallback.log" \
    '^FAIL bad_delay_beside_driver' '^PASS bad_traced'
else
  fail far_fallback_check_flags_delay_at_input "no blocked far link or no spread run"
fi
if [ -f "$work/no_site.link" ] && [ -f "$deep.report" ]; then
  read -r pin driver < "$work/no_site.link"
  fallback_check "$deep.odb" "$deep.report" "$pin" "$driver" unmended bad "$work/bad_no_site.log"
  expect_flagged no_site_check_flags_missing_row "$work/bad_no_site.log" '^FAIL bad_unmended_once: 0 unmended' '^PASS bad_traced'
  expect_flagged no_site_check_flags_delay_cell "$work/bad_no_site.log" '^FAIL bad_no_delay_cell' '^PASS bad_traced'
else
  fail no_site_check_flags_missing_row "no link blocked at both ends or no deep run"
  fail no_site_check_flags_delay_cell "no link blocked at both ends or no deep run"
fi

# the unmended row of the blocked pin given twice
no_site=$work/reorder_no_site/edt.cts
if [ -f "$work/no_site.link" ] && [ -f "$no_site.report" ]; then
  read -r pin driver < "$work/no_site.link"
  awk -F '\t' -v pin="$pin" '{ print } $1 == "unmended" && $2 == pin { print }' "$no_site.report" > "$work/bad_no_site.report"
  fallback_check "$no_site.odb" "$work/bad_no_site.report" "$pin" "$driver" unmended bad "$work/bad_no_site_twice.log"
  expect_flagged no_site_check_flags_second_row "$work/bad_no_site_twice.log" '^FAIL bad_unmended_once: 2 unmended' \
    '^PASS bad_traced'
else
  fail no_site_check_flags_second_row "no reorder result with a link blocked at both ends"
fi

# The delay cell of the short link is moved onto a blockage and given the
# driver's own SI pin as a second load, and the report gains an unmended
# row for its pin.
cat > "$work/bad_fallback.tcl" <<'TCL'
read_db $env(ODB)
set block [ord::get_db_block]
set cell [$block findInst $env(CELL)]
set width [[$cell getMaster] getWidth]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] >= $width} { break }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$box yMin]} { $cell setOrient [$row getOrient] }
}
$cell setLocation [$box xMin] [$box yMin]
foreach term [$cell getITerms] {
  if {[$term isOutputSignal]} { set net [$term getNet] }
}
set load [[$block findInst $env(DRIVER)] findITerm SI]
$load disconnect
$load connect $net
write_db $env(ODB_OUT)
TCL
short=$work/reorder_short_fallback/edt.cts
if [ -f "$work/short_fallback.link" ] && [ -f "$short.report" ]; then
  read -r pin driver < "$work/short_fallback.link"
  cell=$(awk -F '\t' -v pin="$pin" '$1 == "delay" && $2 == pin { split($3, word, " "); print word[1]; exit }' "$short.report")
  awk -F '\t' -v OFS='\t' -v pin="$pin" '{ print } $1 == "delay" && $2 == pin { print "unmended", pin, "no legal site for a delay cell" }' \
    "$short.report" > "$work/bad_fallback.report"
  rm -f "$work/bad_fallback.odb"
  ODB=$short.odb CELL=$cell DRIVER=$driver ODB_OUT=$work/bad_fallback.odb \
    openroad -exit -no_init -no_splash -threads 1 "$work/bad_fallback.tcl" > "$work/bad_fallback_write.log" 2>&1
  fallback_check "$work/bad_fallback.odb" "$work/bad_fallback.report" "$pin" "$driver" input bad "$work/bad_fallback.log"
  expect_flagged short_fallback_check_flags_blocked_site "$work/bad_fallback.log" '^FAIL bad_placement_legal' '^PASS bad_traced'
  expect_flagged short_fallback_check_flags_second_load "$work/bad_fallback.log" \
    "^FAIL bad_delay_drives_only_pin: .*$driver/SI" '^PASS bad_traced'
  expect_flagged short_fallback_check_flags_unmended_row "$work/bad_fallback.log" '^FAIL bad_delay_rows' '^PASS bad_traced'
else
  for name in blocked_site second_load unmended_row; do
    fail "short_fallback_check_flags_$name" "no reorder result with a blocked short link"
  done
fi

# the scan-out buffer of the mended run taken out and its port put back on the flop
cat > "$work/bad_scan_out.tcl" <<'TCL'
read_db $env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match tpi_scan_out_* [$inst getName]]} { continue }
  set flop_net [[$inst findITerm A] getNet]
  set port_net [[$inst findITerm Y] getNet]
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $flop_net
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $port_net
  puts "removed $name"
  break
}
write_db $env(ODB_OUT)
TCL
rm -f "$work/bad_scan_out.odb"
if [ -f "$mended.odb" ]; then
  ODB=$mended.odb ODB_OUT=$work/bad_scan_out.odb \
    openroad -exit -no_init -no_splash -threads 1 "$work/bad_scan_out.tcl" > "$work/bad_scan_out_write.log" 2>&1
fi
if grep -q '^removed tpi_scan_out_' "$work/bad_scan_out_write.log" 2>/dev/null && [ -f "$work/bad_scan_out.odb" ]; then
  ODB=$work/bad_scan_out.odb SCANDEF=$mended.scandef REPORT=$mended.report PREFIX=bad BEFORE=$work/tails_cts.txt \
    openroad -exit -no_init -no_splash -threads 1 "$here/check_scan_out.tcl" > "$work/bad_scan_out.log" 2>&1
  expect_flagged scan_out_check_flags_unbuffered "$work/bad_scan_out.log" \
    '^FAIL bad_tail_flops_buffered: .*drives scan_out\[[0-9]+\] with no scan-out buffer' '^PASS bad_traced'
  expect_flagged scan_out_check_flags_port_on_flop "$work/bad_scan_out.log" \
    '^FAIL bad_tail_flops_buffered: .*/QN carries port scan_out\[[0-9]+\]' '^PASS bad_traced'
else
  fail scan_out_check_flags_unbuffered "no scan-out buffer in the mended run to take out"
  fail scan_out_check_flags_port_on_flop "no scan-out buffer in the mended run to take out"
fi

if ! reason=$(same_margins "$leaf.report") && echo "$reason" | grep -q "'0', hold_margin_ps '60'"; then
  pass leaf_margin_flags_unequal
else
  fail leaf_margin_flags_unequal "the 0 ps leaf run was not reported unequal: $reason"
fi

if ! reason=$(refused_input "$work/reorder_leaf.log" $leaf_status "$work/reorder_leaf") &&
   echo "$reason" | grep -q "exit status '0'"; then
  pass leaf_negative_flags_accepted
else
  fail leaf_negative_flags_accepted "the accepted leaf run was not reported: $reason"
fi
if ! reason=$(refused_input "$work/reorder_negative.log" 2 "$work/reorder_leaf") &&
   echo "$reason" | grep -q "^wrote "; then
  pass leaf_negative_flags_written
else
  fail leaf_negative_flags_written "an output folder with a database was not reported: $reason"
fi

exit $failed
