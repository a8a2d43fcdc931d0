# tclsh selftest.tcl WORK: each check of run.sh on known good and known bad inputs
source [file join [file dirname [info script]] lib.tcl]

set here [file dirname [info script]]
set cases tests/cases/tpi/selftest
set work [lindex $argv 0]
file mkdir $work

# runs a check script; returns its PASS/FAIL lines
proc run {script args} {
  catch {exec tclsh $::here/$script {*}$args 2>@1} output
  return [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }]
}

# every expectation is {script args test verdict}; one line for the whole group
proc group {name expectations} {
  set problems {}
  foreach expectation $expectations {
    lassign $expectation script arguments test verdict
    set lines [run $script {*}$arguments]
    set line [lsearch -inline -regexp $lines "^(PASS|FAIL) $test\\M"]
    if {$line eq ""} {
      lappend problems "$test gave no result ([join $lines { | }])"
    } elseif {![string match "$verdict *" "$line "]} {
      lappend problems "$test: $verdict expected, got '$line'"
    }
  }
  if {[llength $problems]} {
    puts "FAIL selftest_$name: [join $problems {; }]"
  } else {
    puts "PASS selftest_$name"
  }
}

proc settings_copy {template path args} {
  set text [string map [list @PLATFORM@ [tpitest::platform]] [tpitest::slurp $template]]
  foreach {key value} $args {
    regsub -line "^set $key .*$" $text "set $key [list $value]" text
    if {![regexp -line "^set $key " $text]} { append text "set $key [list $value]\n" }
  }
  tpitest::spit $path $text
  return $path
}

set points_settings [settings_copy tests/cases/tpi/gated.settings $work/points.settings design points chains 1 tpff_ratio 7]
set chains_settings [settings_copy tests/cases/tpi/twoclk.settings $work/chains.settings design chains chains 4]

# functional equivalence and test-mode control
set common [list -settings $points_settings -gold $cases/points.v -report $cases/points.report]
group equiv [list \
  [list equiv.tcl [concat $common -gate $cases/points_edited.v -name good -work $work/equiv_good] equiv_functional_good PASS] \
  [list equiv.tcl [concat $common -gate $cases/points_edited.v -name good -work $work/equiv_good] control_testmode_good PASS] \
  [list equiv.tcl [concat $common -gate $cases/points_stuck.v -name stuck -work $work/equiv_stuck] equiv_functional_stuck FAIL] \
  [list equiv.tcl [concat $common -gate $cases/points_inert.v -name inert -work $work/equiv_inert] control_testmode_inert FAIL]]

# chain rules and SCANDEF
set text [tpitest::slurp $cases/chains.scandef]
set moved [string map {"FLOATING br2 ( IN SI ) ( OUT QN ) br3 ( IN SI ) ( OUT QN )" "FLOATING br2 ( IN SI ) ( OUT QN )"
                       "FLOATING br0 ( IN SI ) ( OUT QN )" "FLOATING br0 ( IN SI ) ( OUT QN ) br3 ( IN SI ) ( OUT QN )"} $text]
tpitest::spit $work/moved.scandef $moved
tpitest::spit $work/partition.scandef [string map {"PARTITION clk_a_rise MAXBITS 4\n  + START lockup_1" "PARTITION clk_b_rise MAXBITS 4\n  + START lockup_1"} $text]
set group {}
foreach {variant verdict} {chains PASS chains_nolatch FAIL chains_wronglatch FAIL chains_risefall FAIL chains_multidriver FAIL chains_nohead FAIL} {
  lappend group [list checks.tcl [list chains -name $variant -settings $chains_settings -netlist $cases/$variant.v -work $work/chains_$variant] chain_rules_$variant $verdict]
}
group chain_rules $group
group scandef [list \
  [list checks.tcl [list chains -name def_good -settings $chains_settings -netlist $cases/chains.v -work $work/def_good -scandef $cases/chains.scandef] scandef_match_def_good PASS] \
  [list checks.tcl [list chains -name def_moved -settings $chains_settings -netlist $cases/chains.v -work $work/def_moved -scandef $work/moved.scandef] scandef_match_def_moved FAIL] \
  [list checks.tcl [list chains -name def_partition -settings $chains_settings -netlist $cases/chains.v -work $work/def_partition -scandef $work/partition.scandef] scandef_match_def_partition FAIL]]

# gate-level flush
set group {}
foreach {variant verdict} {chains PASS chains_nolatch FAIL chains_wronglatch FAIL chains_risefall FAIL chains_nohead FAIL} {
  lappend group [list flush.tcl [list -name $variant -settings $chains_settings -netlist $cases/$variant.v -work $work/flush_$variant] flush_$variant $verdict]
}
group flush $group

# report sections
set report [tpitest::slurp $cases/points.report]
regsub {== slack ==.*?(== estimate ==)} $report {\1} no_slack
tpitest::spit $work/no_slack.report $no_slack
tpitest::spit $work/bad_reason.report [string map {"\tSCAN\t" "\tSCANPATH\t"} $report]
tpitest::spit $work/title.report "points report\n\n$report"
group report [list \
  [list checks.tcl [list report -name good -report $cases/points.report] report_sections_good PASS] \
  [list checks.tcl [list report -name no_slack -report $work/no_slack.report] report_sections_no_slack FAIL] \
  [list checks.tcl [list report -name bad_reason -report $work/bad_reason.report] report_sections_bad_reason FAIL] \
  [list checks.tcl [list report -name title -report $work/title.report] report_sections_title FAIL]]

# change list, written here from the edited points netlist
set states {}
set values ""
expr {srand(11)}
for {set i 0} {$i < 66} {incr i} {
  lappend states [format %02x [expr {int(rand() * 256)}]]
  append values [expr {int(rand() * 2)}]
}
set site [dict create support {a0 a1 a2 a3} fanout {c0 c1 c2} sinks {c0 c1 c2} states $states values $values]
set lines [list "# hahndorf-tpi changes 1"]
lappend lines [list op tpff tpff tpi_ff_0 cells {{tpi_ff_0 SDFHx1_ASAP7_75t_R}} clock clk edge rise ports {scan_en tpi_ff_0/SE}]
lappend lines [list op control1 site $site tpff tpi_ff_0 cells {{site_inv NAND2x1_ASAP7_75t_R} {tpi_ctl_0 NAND2x1_ASAP7_75t_R}}]
lappend lines [list op control1 site $site tpff tpi_ff_0 cells {{site_buf OR2x2_ASAP7_75t_R} {tpi_ctl_1 AND2x2_ASAP7_75t_R}}]
lappend lines [list op control0 site $site tpff tpi_ff_0 cells {{tpi_ctl_2 AND2x2_ASAP7_75t_R}}]
tpitest::spit $work/good.changes [join $lines \n]\n
tpitest::spit $work/not_dict.changes "[join $lines \n]\nop control0 site\n"
tpitest::spit $work/no_site.changes "[join $lines \n]\n[list op observe tpff tpi_ff_0 cells {}]\n"
tpitest::spit $work/no_sinks.changes [string map {" sinks {c0 c1 c2}" ""} [join $lines \n]]\n
tpitest::spit $work/no_ports.changes [string map {" ports {scan_en tpi_ff_0/SE}" ""} [join $lines \n]]\n
tpitest::spit $work/no_link.changes "[join $lines \n]\n[list op lockup cells {{tpi_lockup_0 DLLx1_ASAP7_75t_R}} clock clk edge rise]\n"
tpitest::spit $work/wrong_master.changes [string map {"{tpi_ctl_2 AND2x2_ASAP7_75t_R}" "{tpi_ctl_2 OR2x2_ASAP7_75t_R}"} [join $lines \n]]\n
set edited $cases/points_edited.v
group changes [list \
  [list checks.tcl [list changes -name good -changes $work/good.changes -settings $points_settings -netlist $edited -work $work/changes] changes_format_good PASS] \
  [list checks.tcl [list changes -name not_dict -changes $work/not_dict.changes] changes_format_not_dict FAIL] \
  [list checks.tcl [list changes -name no_site -changes $work/no_site.changes] changes_format_no_site FAIL] \
  [list checks.tcl [list changes -name no_sinks -changes $work/no_sinks.changes] changes_format_no_sinks FAIL] \
  [list checks.tcl [list changes -name no_ports -changes $work/no_ports.changes] changes_format_no_ports FAIL] \
  [list checks.tcl [list changes -name no_link -changes $work/no_link.changes] changes_format_no_link FAIL] \
  [list checks.tcl [list changes -name wrong_master -changes $work/wrong_master.changes -settings $points_settings -netlist $edited -work $work/changes] changes_format_wrong_master FAIL]]

# budget: seven functional flops give one TP-FF at a ratio of 7 and none at 100
set tight [settings_copy tests/cases/tpi/gated.settings $work/tight.settings design points chains 1 tpff_ratio 100]
group budget [list \
  [list checks.tcl [list budget -name good -settings $points_settings -gold $cases/points.v -gate $edited -report $cases/points.report -work $work/budget] budget_good PASS] \
  [list checks.tcl [list budget -name over -settings $tight -gold $cases/points.v -gate $edited -report $cases/points.report -work $work/budget] budget_over FAIL]]

# untouched nets and synchroniser stages
set common [list -settings $points_settings -gold $cases/points.v -gate $edited -report $cases/points.report -changes $work/good.changes -work $work/untouched]
group untouched [list \
  [list checks.tcl [list untouched -name kept {*}$common -nets a2_qn -sync {c0 c1}] untouched_kept PASS] \
  [list checks.tcl [list untouched -name replaced {*}$common -nets n_buf] untouched_replaced FAIL] \
  [list checks.tcl [list untouched -name stage {*}$common -sync {c2}] untouched_stage FAIL]]

# bad-input runs
tpitest::spit $work/sums_a "a 1"
tpitest::spit $work/sums_b "a 2"
tpitest::spit $work/status_2 "2\n"
tpitest::spit $work/status_1 "1\n"
tpitest::spit $work/one_line "\[INFO ODB-0227\] LEF file read\nhahndorf-tpi: error: settings: unknown key chainz\n"
tpitest::spit $work/two_lines "hahndorf-tpi: error: settings: unknown key chainz\nhahndorf-tpi: error: again\n"
set ok [list -status $work/status_2 -log $work/one_line -before $work/sums_a -after $work/sums_a -patterns chainz]
group bad_input [list \
  [list checks.tcl [concat badrun -name good $ok] bad_input_good PASS] \
  [list checks.tcl [concat badrun -name status [dict replace $ok -status $work/status_1]] bad_input_status FAIL] \
  [list checks.tcl [concat badrun -name lines [dict replace $ok -log $work/two_lines]] bad_input_lines FAIL] \
  [list checks.tcl [concat badrun -name object [dict replace $ok -patterns chains_x]] bad_input_object FAIL] \
  [list checks.tcl [concat badrun -name folder [dict replace $ok -after $work/sums_b]] bad_input_folder FAIL]]

# folder sums: an edited file and a new hidden file must each change them
file delete -force $work/folder
file mkdir $work/folder/sub
tpitest::spit $work/folder/vu.odb "earlier database"
tpitest::spit $work/folder/sub/vu.report "== settings =="
tpitest::spit $work/folder_before [tpitest::folder_sums $work/folder]
tpitest::spit $work/folder_same [tpitest::folder_sums $work/folder]
tpitest::spit $work/folder/sub/vu.report "== budget =="
tpitest::spit $work/folder_edited [tpitest::folder_sums $work/folder]
tpitest::spit $work/folder/sub/vu.report "== settings =="
tpitest::spit $work/folder/.vu.odb.tmp "partial"
tpitest::spit $work/folder_hidden [tpitest::folder_sums $work/folder]
set sums [dict replace $ok -before $work/folder_before]
group folder_sums [list \
  [list checks.tcl [concat badrun -name same [dict replace $sums -after $work/folder_same]] bad_input_same PASS] \
  [list checks.tcl [concat badrun -name edited [dict replace $sums -after $work/folder_edited]] bad_input_edited FAIL] \
  [list checks.tcl [concat badrun -name hidden [dict replace $sums -after $work/folder_hidden]] bad_input_hidden FAIL]]

# shift-hold endpoints from a session
tpitest::spit $work/endpoints "endpoint u1/SI 80.1\nendpoint g0/SI 75.0\nendpoint g1/SI 70.0\ndone\n"
group shift_endpoints [list \
  [list checks.tcl [list endpoints -name good -session $work/endpoints -expect {g0/SI g1/SI} -also u1/SI] shift_endpoints_good PASS] \
  [list checks.tcl [list endpoints -name gated_missing -session $work/endpoints -expect {g0/SI g2/SI}] shift_endpoints_gated_missing FAIL]]

# probabilities against unloads: r captures 1 one time in 16 and h seven times in 8
set rows [list "chain\tposition\tinstance\tkind\tclock\tedge\tinverting" "0\t0\tr\tflop\tclk\trise\t1" "0\t1\th\tflop\tclk\tfall\t1" "0\t2\tz\tflop\tclk\trise\t1"]
tpitest::spit $work/chains.tsv [join $rows \n]\n
set unload {}
for {set p 0} {$p < 1600} {incr p} {
  set r [expr {$p % 16 == 0}]
  set h [expr {$p % 8 != 0}]
  # captured QN is the complement of D, and unload bit j has passed j inverting stages
  set bits "1${h}[expr {1 - $r}]"
  lappend unload "$p 0 $bits"
}
tpitest::spit $work/unload.txt [join $unload \n]\n
tpitest::spit $work/good.session "cop h_d 0.875\ncop r_d 0.0625\ndone\n"
tpitest::spit $work/naive.session "cop h_d 0.25\ncop r_d 0.0625\ndone\n"
group cop [list \
  [list checks.tcl [list cop -name good -session $work/good.session -fsim $work -sites {h_d h 0.875 r_d r 0.0625}] cop_good PASS] \
  [list checks.tcl [list cop -name naive -session $work/naive.session -fsim $work -sites {h_d h 0.875 r_d r 0.0625}] cop_naive FAIL]]

# netlist against database connectivity, whatever the net names
set renamed [string map {tpi_net_3 tpi_net_9} [tpitest::slurp $cases/points_edited.v]]
tpitest::spit $work/renamed.v $renamed
group same_netlist [list \
  [list checks.tcl [list same_netlist -name same -settings $points_settings -a $work/renamed.v -b $cases/points_edited.v -work $work/same] netlist_matches_odb_same PASS] \
  [list checks.tcl [list same_netlist -name differs -settings $points_settings -a $cases/points_stuck.v -b $cases/points_edited.v -work $work/same] netlist_matches_odb_differs FAIL] \
  [list checks.tcl [list same_netlist -name rewired -settings $points_settings -a $cases/points_inert.v -b $cases/points_edited.v -work $work/same] netlist_matches_odb_rewired FAIL]]

# unknown SRAM read data in test mode
exec tclsh tests/cases/tpi/fixtures.tcl macro $work/macro.v
set macro_settings [settings_copy tests/cases/tpi/macro.settings $work/macro.settings]
tpitest::spit $work/macro_open.v [string map {".B(test_mode_n), .Y(q3_d)" ".B(test_mode), .Y(q3_d)"} [tpitest::slurp $work/macro.v]]
set common [list -settings $macro_settings -gold $work/macro.v -unknown fakeram*]
group unknown_blocked [list \
  [list equiv.tcl [list {*}$common -gate $work/macro.v -name blocked -work $work/unknown_blocked] unknown_blocked_blocked PASS] \
  [list equiv.tcl [list {*}$common -gate $work/macro_open.v -name open -work $work/unknown_open] unknown_blocked_open FAIL]]

# nets that only SRAM inputs observe
set head "== points ==\nsite\tkind\ttpff\tcell\tgain\n"
set refused "== refused ==\nsite\tkind\treason\tdetail\n"
tpitest::spit $work/macro_good.report "${head}chip_enable\tobs\ttpi_ff_0\t-\t22\n$refused"
tpitest::spit $work/macro_none.report "${head}addr\[1\]\tobs\ttpi_ff_0\t-\t4\n$refused"
tpitest::spit $work/macro_clock.report "${head}chip_enable\tobs\ttpi_ff_0\t-\t22\n${refused}addr\[0\]\tobs\tCLOCK\tclock network\n"
set common [list -settings $macro_settings -gold $work/macro.v -observed chip_enable -work $work/macro_inputs]
group macro_inputs [list \
  [list checks.tcl [list macro_inputs -name good {*}$common -report $work/macro_good.report] macro_inputs_good PASS] \
  [list checks.tcl [list macro_inputs -name none {*}$common -report $work/macro_none.report] macro_inputs_none FAIL] \
  [list checks.tcl [list macro_inputs -name clock {*}$common -report $work/macro_clock.report] macro_inputs_clock FAIL]]

# observation points seen by their TP-FF in test mode
tpitest::spit $work/observe.report "== points ==\nsite\tkind\ttpff\tcell\tgain\nn_or\tobs\ttpi_ff_0\t-\t1\n"
tpitest::spit $work/blind.v [string map {"tpi_ff_0 (.CLK(clk), .D(n_or)" "tpi_ff_0 (.CLK(clk), .D(a2_qn)"} [tpitest::slurp $cases/points_edited.v]]
set common [list -settings $points_settings -gold $cases/points.v -report $work/observe.report]
group observe [list \
  [list equiv.tcl [list {*}$common -gate $cases/points_edited.v -name seen -work $work/observe_seen] observe_testmode_seen PASS] \
  [list equiv.tcl [list {*}$common -gate $work/blind.v -name blind -work $work/observe_blind] observe_testmode_blind FAIL]]

# functional timing through control gates
tpitest::spit $work/untimed.session "slack tpi_net_1 1e9\ndone\n"
tpitest::spit $work/timed.session "slack tpi_net_1 1e9\nslack tpi_net_2 80.5\ndone\n"
tpitest::spit $work/none.session "done\n"
group functional_test_paths [list \
  [list checks.tcl [list untimed -name untimed -session $work/untimed.session] functional_test_paths_untimed PASS] \
  [list checks.tcl [list untimed -name timed -session $work/timed.session] functional_test_paths_timed FAIL] \
  [list checks.tcl [list untimed -name none -session $work/none.session] functional_test_paths_none FAIL]]
