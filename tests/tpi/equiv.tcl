# tclsh equiv.tcl -settings S -gold ORIGINAL.v -gate EDITED.v -name NAME -work DIR
#   [-report REPORT [-checks {control observe}]] [-unknown MASTER_GLOB]
# registers, latches and clock gates are cut into free inputs (their outputs) and compared
# outputs (their inputs), so the proofs hold for every register state.
source [file join [file dirname [info script]] lib.tcl]

set options $argv
proc option {name args} {
  if {[dict exists $::options -$name]} { return [dict get $::options -$name] }
  if {[llength $args]} { return [lindex $args 0] }
  return -code error "option -$name missing"
}

set name [option name]
set work [option work]
file mkdir $work
set failures 0

proc result {test problems} {
  if {[llength $problems]} {
    set shown [lrange $problems 0 5]
    if {[llength $problems] > 6} { lappend shown "[expr {[llength $problems] - 6}] more" }
    puts "FAIL $test: [join $shown {; }]"
    incr ::failures
  } else {
    puts "PASS $test"
  }
}


# cut model of one netlist as module MODULE, with the given nets exposed as outputs
proc cut_model {verilog top module exposed} {
  lassign [tpitest::liberty_files [option gold] [option gate]] comb seq
  set script ""
  foreach lib $comb { append script "read_liberty -ignore_miss_func $lib\n" }
  foreach lib $seq { append script "read_liberty -lib $lib\n" }
  append script "read_verilog [tpitest::logical_netlist $verilog $::work $module]\nhierarchy -check -top $top\ncheck -assert\n"
  foreach net $exposed { append script "expose w:[yosys_name $net]\n" }
  append script "flatten\nexpose -evert t:*_ASAP7_75t_* t:fakeram*\nopt_clean -purge\nrename $top $module\n"
  append script "write_verilog -noattr $::work/$module.v\nwrite_json $::work/$module.json\n"
  tpitest::yosys $script $::work/$module.log
  set doc [json::json2dict [tpitest::slurp $::work/$module.json]]
  set ports {}
  dict for {port info} [dict get $doc modules $module ports] {
    dict set ports $port [list [dict get $info direction] [llength [dict get $info bits]]]
  }
  return $ports
}

proc yosys_name {net} {
  if {[regexp {[^A-Za-z0-9_$]} $net]} { return "\\$net" }
  return $net
}

proc verilog_name {port} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $port]} { return $port }
  return "\\$port "
}

proc cut_output {port} {
  return [expr {[regexp {^(.*)\.(D|SE|CLK|ENA|SI)$} $port] ? 1 : 0}]
}

set s [tpitest::read_settings [option settings]]
set top [dict get $s design]
set test_mode [expr {[dict exists $s test_mode] ? [dict get $s test_mode] : "test_mode"}]
set scan_enable [expr {[dict exists $s scan_enable] ? [dict get $s scan_enable] : "scan_en"}]
set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]

# control points from the report, with the nets their original loads now see
set points {}
set exposed_gold {}
set exposed_gate {}
if {[dict exists $options -report]} {
  if {[catch {
    set gold_nl [tpitest::read_netlist [option gold] $top $work gold_nl]
    set gate_nl [tpitest::read_netlist [option gate] $top $work gate_nl]
    set rows [tpitest::section_rows [tpitest::read_report [option report]] points]
  } message]} {
    puts "FAIL control_testmode_$name: $message"
    exit 1
  }
  foreach row $rows {
    set kind [string tolower [dict get $row kind]]
    switch -glob -- $kind {
      c0 - control0 - *0* { set value 0 }
      c1 - control1 - *1* { set value 1 }
      default { continue }
    }
    set site [dict get $row site]
    set tpff [dict get $row tpff]
    if {![dict exists $gold_nl bits $site]} {
      dict lappend problems_of $site "site $site is not a net of the original netlist"
      lappend points [dict create site $site value $value tpff $tpff seen {} problem "site $site is not a net of the original netlist"]
      continue
    }
    set bit [dict get $gold_nl bits $site]
    set seen {}
    foreach load [tpitest::loads $gold_nl $bit] {
      lassign $load inst pin
      if {$inst eq "port" || ![dict exists $gate_nl cells $inst pins $pin]} continue
      set net [tpitest::net_name $gate_nl [tpitest::pin_bit $gate_nl $inst $pin]]
      if {$net ni $seen} { lappend seen $net }
    }

    # structural kind: replaced driver or inserted gate
    set driver [dict get $gold_nl driver $bit]
    set structure "other"
    set gate_net [lindex $seen 0]
    if {[lindex $driver 0] ne "port" && [dict exists $gate_nl bits $gate_net]} {
      set gate_bit [dict get $gate_nl bits $gate_net]
      lassign [dict get $gate_nl driver $gate_bit] new_inst
      set old_master [dict get $gold_nl cells [lindex $driver 0] type]
      if {$new_inst eq [lindex $driver 0]} {
        set new_master [dict get $gate_nl cells $new_inst type]
        regexp {^([A-Z]+)} $old_master -> old_family
        regexp {^([A-Z]+[0-9]?)} $new_master -> new_family
        set structure "[string tolower $old_family]_[string tolower $new_family]"
      } elseif {$new_inst ne "port" && ![dict exists $gold_nl cells $new_inst]} {
        regexp {^([A-Z]+[0-9]?)} [dict get $gate_nl cells $new_inst type] -> new_family
        set structure "inserted_[string tolower $new_family]"
      }
    }
    lappend points [dict create site $site value $value tpff $tpff seen $seen structure $structure problem ""]
    if {$site ni $exposed_gold} { lappend exposed_gold $site }
    foreach net $seen { if {$net ni $exposed_gate} { lappend exposed_gate $net } }
  }
}

if {[catch {
  set gold_ports [cut_model [option gold] $top gold_cut $exposed_gold]
  set gate_ports [cut_model [option gate] $top gate_cut $exposed_gate]
} message]} {
  puts "FAIL equiv_functional_$name: $message"
  exit 1
}

# miter with sanitised port names
set inputs {}
dict for {port info} $gold_ports { if {[lindex $info 0] eq "input"} { dict set inputs $port [lindex $info 1] } }
dict for {port info} $gate_ports { if {[lindex $info 0] eq "input"} { dict set inputs $port [lindex $info 1] } }
dict unset inputs $test_mode
dict unset inputs $scan_enable
set alias {}
set index 0
dict for {port width} $inputs { dict set alias $port in$index; incr index }

set compared {}
set problems {}
dict for {port info} $gold_ports {
  lassign $info direction width
  if {$direction ne "output" || $port eq $scan_out || [string match *.SI $port] || $port in $exposed_gold} continue
  if {![cut_output $port]} continue
  if {![dict exists $gate_ports $port]} {
    lappend problems "edited netlist has no $port"
    continue
  }
  lappend compared $port
}

proc instance {module ports mode suffix {override {}}} {
  global test_mode scan_enable alias
  set connections {}
  dict for {port info} $ports {
    lassign $info direction width
    if {$port eq $test_mode} {
      lappend connections ".[verilog_name $port]([lindex $mode 0])"
    } elseif {$port eq $scan_enable} {
      lappend connections ".[verilog_name $port]([lindex $mode 1])"
    } elseif {$direction eq "input" && [dict exists $override $port]} {
      lappend connections ".[verilog_name $port]([dict get $override $port])"
    } elseif {$direction eq "input"} {
      lappend connections ".[verilog_name $port]([dict get $alias $port])"
    } else {
      lappend connections ".[verilog_name $port](${module}_${suffix}_[port_id $port])"
    }
  }
  return "  $module ${module}_$suffix ([join $connections {, }]);"
}

proc port_id {port} {
  global port_ids
  if {![info exists port_ids($port)]} { set port_ids($port) o[array size port_ids] }
  return $port_ids($port)
}

set lines {}
set declarations {}
dict for {port width} $inputs { lappend declarations "  input \[[expr {$width - 1}]:0\] [dict get $alias $port];" }
foreach {module ports} [list gold_cut $gold_ports gate_cut $gate_ports] {
  foreach suffix {f t} {
    dict for {port info} $ports {
      lassign $info direction width
      if {$direction eq "output"} { lappend declarations "  wire \[[expr {$width - 1}]:0\] ${module}_${suffix}_[port_id $port];" }
    }
  }
}
lappend lines [instance gold_cut $gold_ports {1'b0 1'b0} f]
lappend lines [instance gate_cut $gate_ports {1'b0 1'b0} f]
lappend lines [instance gold_cut $gold_ports {1'b1 1'b0} t]
lappend lines [instance gate_cut $gate_ports {1'b1 1'b0} t]

set terms {}
foreach port $compared { lappend terms "(gold_cut_f_[port_id $port] == gate_cut_f_[port_id $port])" }
if {![llength $terms]} { lappend terms "1'b1" }
lappend declarations "  output functional_ok;"
lappend lines "  assign functional_ok = [join $terms { && }];"

set k 0
foreach point $points {
  if {[dict get $point problem] ne ""} continue
  set forced {}
  set transparent {}

  # a site on an input port has no gold output; the port's own input is its value
  set site [dict get $point site]
  set original gold_cut_t_[port_id $site]
  if {[dict exists $gold_ports $site] && [lindex [dict get $gold_ports $site] 0] eq "input"} {
    set original [dict get $alias $site]
  }
  foreach net [dict get $point seen] {
    set edited gate_cut_t_[port_id $net]
    if {[dict exists $gate_ports $net] && [lindex [dict get $gate_ports $net] 0] eq "input"} { set edited [dict get $alias $net] }
    lappend forced "($edited == 1'b[dict get $point value])"
    lappend transparent "($edited == $original)"
  }
  if {![llength $forced]} {
    dict set point problem "no original load of [dict get $point site] found in the edited netlist"
    lset points $k $point
    incr k
    continue
  }
  lappend declarations "  output forced_$k, transparent_$k;"
  lappend lines "  assign forced_$k = [join $forced { && }];"
  lappend lines "  assign transparent_$k = [join $transparent { && }];"
  incr k
}

# unknown macro outputs: a second test-mode copy of each netlist sees other values on them,
# and every register, latch and clock-gate input must not notice
set unknown_checks {}
if {[dict exists $options -unknown]} {
  foreach {module ports} [list gold_cut $gold_ports gate_cut $gate_ports] {
    set netlist [tpitest::read_netlist [option [expr {$module eq "gold_cut" ? "gold" : "gate"}]] $top $work ${module}_x]
    set override {}
    set compared_x {}
    set count 0
    dict for {port info} $ports {
      lassign $info direction width
      if {![regexp {^(.*)\.([^.]+)$} $port -> inst pin] || ![dict exists $netlist cells $inst]} continue
      set master_matches [string match [option unknown] [dict get $netlist cells $inst type]]
      if {$direction eq "input" && $master_matches} {
        dict set override $port ${module}_unknown$count
        lappend declarations "  input \[[expr {$width - 1}]:0\] ${module}_unknown$count;"
        incr count
      } elseif {$direction eq "output" && !$master_matches && [cut_output $port] && ![string match *.SI $port]} {
        lappend compared_x $port
      }
    }
    lappend lines [instance $module $ports {1'b1 1'b0} x $override]
    dict for {port info} $ports {
      lassign $info direction width
      if {$direction eq "output"} { lappend declarations "  wire \[[expr {$width - 1}]:0\] ${module}_x_[port_id $port];" }
    }
    set terms {}
    foreach port $compared_x { lappend terms "(${module}_t_[port_id $port] == ${module}_x_[port_id $port])" }
    if {!$count} { lappend unknown_checks [list $module "no output of a [option unknown] macro found"] ; continue }
    lappend declarations "  output ${module}_blocked;"
    lappend lines "  assign ${module}_blocked = [join $terms { && }];"
    lappend unknown_checks [list $module ""]
  }
}

set ports {}
foreach d $declarations { if {[regexp {^\s+(input|output)\s+(?:\[[^]]*\]\s*)?(.*);$} $d -> dir names]} { lappend ports {*}[split [string map {" " ""} $names] ,] } }
tpitest::spit $work/miter.v "module miter ([join $ports {, }]);\n[join $declarations \n]\n[join $lines \n]\nendmodule\n"

# proofs
set script "read_verilog $work/gold_cut.v\nread_verilog $work/gate_cut.v\nread_verilog $work/miter.v\nhierarchy -top miter\nflatten\nopt -fast\n"
append script "log MARK functional\nsat -prove functional_ok 1 -timeout 120 -show-inputs\n"
foreach check $unknown_checks {
  lassign $check module problem
  if {$problem eq ""} { append script "log MARK ${module}_blocked\nsat -prove ${module}_blocked 1 -timeout 120\n" }
}
set k 0
foreach point $points {
  if {[dict get $point problem] eq ""} {
    set tpff_port "[dict get $point tpff].QN"
    if {![dict exists $alias $tpff_port]} {
      dict set point problem "TP-FF [dict get $point tpff] has no QN in the edited netlist"
      lset points $k $point
    } else {
      set tp [dict get $alias $tpff_port]
      foreach v {0 1} {
        append script "log MARK forced_${k}_$v\nsat -set $tp $v -prove forced_$k 1 -timeout 60\n"
        append script "log MARK transparent_${k}_$v\nsat -set $tp $v -prove transparent_$k 1 -timeout 60\n"
      }
    }
  }
  incr k
}
if {[catch {tpitest::yosys $script $work/proof.log} message]} {
  puts "FAIL equiv_functional_$name: $message"
  exit 1
}

# outcome of each proof between markers
set outcome {}
set current ""
foreach line [split [tpitest::slurp $work/proof.log] \n] {
  if {[regexp {^MARK (\S+)} $line -> current]} { dict set outcome $current undecided; continue }
  if {$current eq ""} continue
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $line]} { dict set outcome $current proved }
  if {[string match "*SAT proof finished - model found: FAIL!*" $line]} { dict set outcome $current failed }
  if {[string match "*TIMEOUT*" $line] || [string match "*Interrupted SAT solver*" $line]} { dict set outcome $current timeout }
}

if {![llength $compared]} { lappend problems "no register input compared" }
switch [dict get $outcome functional] {
  proved {}
  failed { lappend problems "functional mode differs (counterexample in $work/proof.log)" }
  default { lappend problems "functional proof [dict get $outcome functional]" }
}
result equiv_functional_$name $problems
puts "# $name: [llength $compared] register and clock-gate inputs compared with $test_mode and $scan_enable at 0"

if {[dict exists $options -report]} {
  set problems {}
  set kinds {}
  set k 0
  foreach point $points {
    set site [dict get $point site]
    if {[dict get $point problem] ne ""} {
      lappend problems [dict get $point problem]
      incr k
      continue
    }
    set active ""
    foreach v {0 1} {
      set other [expr {1 - $v}]
      if {[dict get $outcome forced_${k}_$v] eq "proved" && [dict get $outcome transparent_${k}_$other] eq "proved"} { set active $v }
    }
    if {$active eq ""} {
      set detail {}
      foreach v {0 1} { lappend detail "QN=$v forced [dict get $outcome forced_${k}_$v] transparent [dict get $outcome transparent_${k}_$v]" }
      lappend problems "$site not held at [dict get $point value] by [dict get $point tpff] in test mode ([join $detail {, }])"
    } else {
      lappend kinds "[dict get $point structure]_c[dict get $point value]\t$site\t[dict get $point tpff]\t$active"
    }
    incr k
  }
  if {![llength $points]} { lappend problems "report lists no control point" }
  tpitest::spit $work/kinds.tsv [join $kinds \n]\n
  if {"control" in [option checks {control observe}]} { result control_testmode_$name $problems }
}

# observation points: with the site cut, the TP-FF's D must follow the site for some register
# state in test mode; at most twelve points are taken, in report order, to bound the run time
if {[dict exists $options -report]} {
  set observed {}
  foreach row $rows {
    if {[string match -nocase obs* [dict get $row kind]] && [llength $observed] < 12} {
      lappend observed [list [dict get $row site] [dict get $row tpff]]
    }
  }
  set problems {}
  if {![llength $observed] && "observe" in [option checks {control observe}] && [option checks {}] ne ""} {
    lappend problems "report lists no observation point"
  }
  if {[llength $observed]} {
    lassign [tpitest::liberty_files [option gate]] comb seq
    set script ""
    foreach lib $comb { append script "read_liberty -ignore_miss_func $lib\n" }
    foreach lib $seq { append script "read_liberty -lib $lib\n" }
    append script "read_verilog [tpitest::logical_netlist [option gate] $work observe]\nhierarchy -check -top $top\ndesign -save base\n"
    set k 0
    foreach point $observed {
      lassign $point site tpff
      append script "design -load base\nexpose -cut w:[yosys_name $site]\nflatten\nexpose -evert t:*_ASAP7_75t_* t:fakeram*\n"
      append script "opt_clean -purge\nrename $top observe_$k\nwrite_verilog -noattr $work/observe_$k.v\nwrite_json $work/observe_$k.json\n"
      incr k
    }
    if {[catch {tpitest::yosys $script $work/observe_cut.log} message]} {
      lappend problems $message
    } else {
      set lines {}
      set declarations {}
      set inputs {}
      set outputs {}
      set k 0
      foreach point $observed {
        lassign $point site tpff
        set doc [json::json2dict [tpitest::slurp $work/observe_$k.json]]
        set ports [dict get $doc modules observe_$k ports]
        if {![dict exists $ports $site.i] || ![dict exists $ports $tpff.D]} {
          lappend problems "$site or $tpff.D not found in the edited netlist"
          incr k
          continue
        }
        foreach copy {0 1} {
          set connections {}
          dict for {port info} $ports {
            set width [llength [dict get $info bits]]
            set signal o${k}_${copy}_[regsub -all {[^A-Za-z0-9_]} $port _]
            if {[dict get $info direction] eq "output"} {
              lappend declarations "  wire \[[expr {$width - 1}]:0\] $signal;"
            } elseif {$port eq $test_mode} {
              set signal 1'b1
            } elseif {$port eq $scan_enable} {
              set signal 1'b0
            } elseif {$port eq "$site.i"} {
              set signal 1'b$copy
            } else {
              set signal shared_[regsub -all {[^A-Za-z0-9_]} $port _]
              dict set inputs $signal $width
            }
            if {$port eq "$tpff.D"} { set tap_d($copy) $signal }
            lappend connections ".[verilog_name $port]($signal)"
          }
          lappend lines "  observe_$k copy_${k}_$copy ([join $connections {, }]);"
        }
        lappend declarations "  output seen_$k;"
        lappend outputs seen_$k
        lappend lines "  assign seen_$k = $tap_d(0) != $tap_d(1);"
        incr k
      }
      dict for {signal width} $inputs { lappend declarations "  input \[[expr {$width - 1}]:0\] $signal;" }
      set names [concat [dict keys $inputs] $outputs]
      tpitest::spit $work/observe_miter.v "module observe_miter ([join $names {, }]);\n[join [lsort -unique $declarations] \n]\n[join $lines \n]\nendmodule\n"
      set script ""
      for {set k 0} {$k < [llength $observed]} {incr k} { append script "read_verilog $work/observe_$k.v\n" }
      append script "read_verilog $work/observe_miter.v\nhierarchy -top observe_miter\nflatten\nopt -fast\n"
      foreach output $outputs { append script "log MARK $output\nsat -prove $output 0 -timeout 60\n" }
      if {[catch {tpitest::yosys $script $work/observe_proof.log} message]} {
        lappend problems $message
      } else {
        set seen {}
        set current ""
        foreach line [split [tpitest::slurp $work/observe_proof.log] \n] {
          if {[regexp {^MARK (\S+)} $line -> current]} { dict set seen $current undecided; continue }
          if {$current eq ""} continue
          if {[string match "*SAT proof finished - model found: FAIL!*" $line]} { dict set seen $current observed }
          if {[string match "*SAT proof finished - no model found: SUCCESS!*" $line]} { dict set seen $current blind }
        }
        foreach output $outputs {
          set k [string range $output 5 end]
          lassign [lindex $observed $k] site tpff
          switch [dict get $seen $output] {
            observed {}
            blind { lappend problems "$tpff never sees $site in test mode" }
            default { lappend problems "observation of $site by $tpff [dict get $seen $output]" }
          }
        }
      }
    }
  }
  if {[llength $observed] || [llength $problems]} {
    result observe_testmode_$name $problems
    puts "# $name: [llength $observed] observation points taken"
  } else {
    puts "# $name: no observation point taken, so observation in test mode is not checked on this case"
  }
}

if {[dict exists $options -unknown]} {
  set problems {}
  foreach check $unknown_checks {
    lassign $check module problem
    set which [expr {$module eq "gold_cut" ? "original" : "edited"}]
    if {$problem ne ""} {
      lappend problems "$which netlist: $problem"
    } elseif {[dict get $outcome ${module}_blocked] ne "proved"} {
      lappend problems "$which netlist lets an unknown macro output reach a register in test mode ([dict get $outcome ${module}_blocked], see $work/proof.log)"
    }
  }
  result unknown_blocked_$name $problems
}

exit [expr {$failures > 0}]
