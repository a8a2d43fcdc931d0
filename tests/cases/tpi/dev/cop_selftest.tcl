# COP model checks on the development block: compiled cell models against
# their truth tables, the gradient sweep against finite differences, exact
# rescoring against a full sweep, and the refusal rules
foreach part {settings liberty netlist timing cop checks select} {
  source [file join $::env(TPI_HOME) $part.tcl]
}
set failed 0
proc result {name ok detail} {
  global failed
  if {$ok} { puts "PASS $name" } else { puts "FAIL $name: $detail"; set failed 1 }
}

set settings [tpi::settings::load $::env(SETTINGS) {}]
tpi::checks::load_design $settings
tpi::cop::init $settings
expr {srand(7)}

# compiled models against enumeration
set worst 0.0
set where ""
foreach master [lsort -unique $tpi::netlist::cell_master] {
  if {![tpi::liberty::has_cell $master]} { continue }
  set info [tpi::liberty::cell_info $master]
  if {[dict get $info kind] ne "comb"} { continue }
  set key [tpi::cop::compile $master]
  set inputs [dict get $info inputs]
  set count [llength $inputs]
  for {set trial 0} {$trial < 5} {incr trial} {
    set p {}
    for {set i 0} {$i < $count} {incr i} { lappend p [expr {rand()}] }
    set got [::tpi::cop::f$key {*}$p]
    set observed [::tpi::cop::b$key {*}$p {*}[lrepeat [llength [dict get $info outputs]] 1.0]]
    foreach output [dict get $info outputs] value $got {
      set table [tpi::liberty::parse_function [dict get $info functions $output] $inputs]
      set want 0.0
      for {set row 0} {$row < (1 << $count)} {incr row} {
        if {!(($table >> $row) & 1)} { continue }
        set weight 1.0
        for {set i 0} {$i < $count} {incr i} {
          set weight [expr {$weight * ((($row >> $i) & 1) ? [lindex $p $i] : 1.0 - [lindex $p $i])}]
        }
        set want [expr {$want + $weight}]
      }
      if {abs($want - $value) > $worst} { set worst [expr {abs($want - $value)}]; set where "$master $output" }
    }
    if {[llength [dict get $info outputs]] == 1} {
      set output [lindex [dict get $info outputs] 0]
      set table [tpi::liberty::parse_function [dict get $info functions $output] $inputs]
      for {set i 0} {$i < $count} {incr i} {
        set difference [expr {[tpi::liberty::cofactor $table $i 0 $count] ^ [tpi::liberty::cofactor $table $i 1 $count]}]
        set want 0.0
        for {set row 0} {$row < (1 << $count)} {incr row} {
          if {!(($difference >> $row) & 1) || (($row >> $i) & 1)} { continue }
          set weight 1.0
          for {set j 0} {$j < $count} {incr j} {
            if {$j == $i} { continue }
            set weight [expr {$weight * ((($row >> $j) & 1) ? [lindex $p $j] : 1.0 - [lindex $p $j])}]
          }
          set want [expr {$want + $weight}]
        }
        set value [lindex $observed $i]
        if {abs($want - $value) > $worst} { set worst [expr {abs($want - $value)}]; set where "$master [lindex $inputs $i]" }
      }
    }
  }
}
result cell_models_match_truth_tables [expr {$worst < 1e-12}] "error $worst at $where"

# gradients against finite differences; the gradient sweep holds the
# capture-sequence reads fixed, so they are switched off for this check
set late $tpi::cop::late
set readers $tpi::cop::late_readers
set tpi::cop::late {}
set tpi::cop::late_readers {}
tpi::cop::sweep
tpi::cop::gradients
set base [tpi::cop::total]
set checked 0
set bad ""
for {set net 0} {$net < [tpi::netlist::net_count] && $checked < 12} {incr net} {
  if {[tpi::netlist::comb_driver $net] >= 0 || ![lindex $tpi::cop::counted $net]} { continue }
  set c [lindex $tpi::cop::C $net]
  set grad [lindex $tpi::cop::Cbar $net]
  if {$c <= 0.01 || $c >= 0.99 || abs($grad) < 1e-3} { continue }
  set step 1e-6
  set tpi::cop::source($net) [expr {$c + $step}]
  tpi::cop::sweep
  set up [tpi::cop::total]
  set tpi::cop::source($net) [expr {$c - $step}]
  tpi::cop::sweep
  set down [tpi::cop::total]
  unset tpi::cop::source($net)
  set numeric [expr {($up - $down) / (2 * $step)}]
  if {abs($numeric - $grad) > 1e-3 * max(1.0, abs($numeric))} {
    lappend bad "[tpi::netlist::name $net] sweep $grad numeric $numeric"
  }
  incr checked
}
tpi::cop::sweep
result controllability_gradient [expr {$checked > 0 && $bad eq ""}] "checked $checked: [join $bad {; }]"

set checked 0
set bad ""
for {set net 0} {$net < [tpi::netlist::net_count] && $checked < 12} {incr net} {
  set o [lindex $tpi::cop::O $net]
  set grad [lindex $tpi::cop::Obar $net]
  if {![lindex $tpi::cop::counted $net] || $o >= 0.99 || abs($grad) < 1e-3} { continue }
  # the probe is a tap, which splits the pin faults of a net with one load
  # from its stem, so only nets that already fan out are probed
  set loads [expr {[llength [lindex $tpi::cop::comb_loads $net]] + [llength [lindex $tpi::cop::endpoint_loads $net]]}]
  if {$loads < 2} { continue }
  set step 1e-6
  tpi::cop::change $net obs $step
  set tpi::cop::undo {}
  tpi::cop::sweep
  set up [tpi::cop::total]
  tpi::cop::change $net obs ""
  set tpi::cop::undo {}
  tpi::cop::sweep
  set numeric [expr {($up - $base) / ((1.0 - $o) * $step)}]
  if {abs($numeric - $grad) > 1e-2 * max(1.0, abs($numeric))} {
    lappend bad "[tpi::netlist::name $net] sweep $grad numeric $numeric"
  }
  incr checked
}
result observability_gradient [expr {$checked > 0 && $bad eq ""}] "checked $checked: [join $bad {; }]"
set tpi::cop::late $late
set tpi::cop::late_readers $readers
tpi::cop::sweep
set base [tpi::cop::total]

# exact rescoring against a full sweep
set bad ""
set checked 0
for {set net 0} {$net < [tpi::netlist::net_count] && $checked < 20} {incr net 3} {
  if {![lindex $tpi::cop::counted $net] || [tpi::netlist::has clock $net]} { continue }
  foreach {kind value} {control c1 control c0 obs 1.0} {
    set delta [lindex [tpi::cop::trial $net $kind $value] 0]
    tpi::cop::change $net $kind $value
    set tpi::cop::undo {}
    tpi::cop::sweep
    set full [expr {[tpi::cop::total] - $base}]
    tpi::cop::change $net $kind ""
    set tpi::cop::undo {}
    tpi::cop::sweep
    if {abs($full - $delta) > 1e-3 * max(1.0, abs($full))} {
      lappend bad "[tpi::netlist::name $net] $value rescored $delta swept $full"
    }
  }
  incr checked
}
result rescoring_matches_sweep [expr {$bad eq ""}] [join [lrange $bad 0 3] {; }]
result sweep_restores_cost [expr {abs([tpi::cop::total] - $base) < 1e-6}] "[tpi::cop::total] against $base"

# refusal rules on nets of known roles
proc refusal {net kind} { lindex [tpi::select::structural_refusal $net $kind] 0 }
proc expect_refusal {name net kind code} {
  set got [refusal $net $kind]
  result $name [expr {$got eq $code}] "[tpi::netlist::name $net] $kind refused '$got', expected '$code'"
}
set port_net $tpi::netlist::port_net(core_clk)
expect_refusal refuse_clock $port_net c1 CLOCK
expect_refusal refuse_test_mode $tpi::netlist::port_net(test_mode) c0 TESTCTL
set flop [lindex $tpi::netlist::flops 0]
expect_refusal refuse_scan_in [tpi::netlist::pin_net $flop SI] obs SCAN
expect_refusal refuse_scan_enable [tpi::netlist::pin_net $flop SE] c1 TESTCTL
expect_refusal refuse_synchroniser [tpi::netlist::net_of cfg_q] c1 SYNC
set ram [lindex $tpi::netlist::macros 0]
set read [tpi::netlist::pin_net $ram {rd_out[0]}]
expect_refusal refuse_unknown_read_data $read obs UNKNOWN
set gate_output -1
foreach load [lindex $tpi::netlist::net_loads $read] {
  set cell [lindex $load 0]
  if {$cell >= 0 && [lindex $tpi::netlist::cell_kind $cell] eq "comb"} {
    set gate_output [lindex $tpi::netlist::cell_outputs $cell 0]
  }
}
expect_refusal refuse_read_gate $gate_output c1 TESTCTL
set address [tpi::netlist::pin_net $ram {addr_in[0]}]
expect_refusal macro_input_observable $address obs ""
set dont_touch 0
foreach cell $tpi::netlist::flops {
  if {[tpi::netlist::cell_has dont_touch_cell $cell]} { incr dont_touch }
}
result dont_touch_flagged [expr {$dont_touch == 1}] "$dont_touch dont_touch flops flagged, the block has 1"
exit $failed
