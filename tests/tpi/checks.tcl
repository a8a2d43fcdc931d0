# tclsh checks.tcl CHECK -option value ...; prints PASS/FAIL lines, exits 1 on any FAIL
source [file join [file dirname [info script]] lib.tcl]

set failures 0

proc result {name problems} {
  if {[llength $problems]} {
    set shown [lrange $problems 0 5]
    if {[llength $problems] > 6} { lappend shown "[expr {[llength $problems] - 6}] more" }
    puts "FAIL $name: [join $shown {; }]"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc settings {path overrides} {
  return [dict merge [tpitest::read_settings $path] $overrides]
}

proc option {name args} {
  if {[dict exists $::options -$name]} { return [dict get $::options -$name] }
  if {[llength $args]} { return [lindex $args 0] }
  return -code error "option -$name missing"
}

set check [lindex $argv 0]
set options [lrange $argv 1 end]
set name [option name]
set work [option work [pwd]]
file mkdir $work

proc driver_of {netlist bit} {
  if {$bit eq "" || ![dict exists $netlist driver $bit]} { return none }
  return [dict get $netlist driver $bit]
}

proc combinational {netlist inst} {
  if {$inst eq "port"} { return 0 }
  set type [dict get $netlist cells $inst type]
  return [expr {[lindex [tpitest::master_class $type] 0] in {comb buf inv} && ![string match fakeram* $type]}]
}

# nets and cells reached from bits through combinational cells, forward to the loads or
# backward to the drivers
proc cone {netlist bits direction} {
  set nets {}
  set cells {}
  set pending $bits
  while {[llength $pending]} {
    set bit [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets $bit]} continue
    dict set nets $bit 1
    if {$direction eq "forward"} {
      set ends [tpitest::loads $netlist $bit]
      set wanted output
    } else {
      set ends [expr {[dict exists $netlist driver $bit] ? [list [dict get $netlist driver $bit]] : {}}]
      set wanted input
    }
    foreach end $ends {
      set inst [lindex $end 0]
      if {![combinational $netlist $inst]} continue
      dict set cells $inst 1
      dict for {pin info} [dict get $netlist cells $inst pins] {
        lassign $info dir next
        if {$dir eq $wanted} { lappend pending $next }
      }
    }
  }
  return [list [dict keys $nets] [dict keys $cells]]
}

# manhattan gap between two boxes {xmin ymin xmax ymax}
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, $bx0 - $ax1, $ax0 - $bx1) + max(0, $by0 - $ay1, $ay0 - $by1)}]
}

# every check that reads a file fails its test when the file cannot be read
proc guarded {test body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $test: $message"
    incr ::failures
  }
}

switch $check {
  chains {
    set s [settings [option settings] [option overrides {}]]
    set count [dict get $s chains]
    set scan_in [expr {[dict exists $s scan_in] ? [dict get $s scan_in] : "scan_in"}]
    set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]
    guarded chain_rules_$name {
      set netlist [tpitest::read_netlist [option netlist] [dict get $s design] $work gate]
      lassign [tpitest::trace_all $netlist $count $scan_in $scan_out] chains errors
      set violations [concat [tpitest::driver_conflicts $netlist] $errors [tpitest::chain_violations $netlist $chains $count [dict get $s scan_clock]]]
      result chain_rules_$name $violations
      set summary {}
      foreach elements $chains {
        set line {}
        foreach e $elements { lappend line "[dict get $e inst]:[dict get $e clock]_[dict get $e edge]" }
        lappend summary $line
      }
      tpitest::spit $work/chains.txt [join $summary \n]\n
    }
    if {[dict exists $options -scandef]} {
      guarded scandef_match_$name {
        if {![info exists chains]} { error "no chain traced" }
        result scandef_match_$name [tpitest::scandef_mismatches [tpitest::read_scandef [option scandef]] $chains $scan_in $scan_out]
      }
    }
    if {[dict exists $options -report]} {
      guarded report_chains_$name {
        set rows [tpitest::section_rows [tpitest::read_report [option report]] chains]
        set problems {}
        if {[llength $rows] != [llength $chains]} { lappend problems "[llength $rows] rows for [llength $chains] chains" }
        foreach row $rows elements $chains {
          if {$row eq "" || $elements eq ""} continue
          set length [llength [tpitest::flops_of $elements]]
          set latches [expr {[llength $elements] - $length}]
          if {[dict get $row length] != $length} { lappend problems "chain [dict get $row chain] length [dict get $row length], traced $length" }
          if {[dict get $row latches] != $latches} { lappend problems "chain [dict get $row chain] latches [dict get $row latches], traced $latches" }
        }
        result report_chains_$name $problems
      }
    }
  }

  report {
    guarded report_sections_$name {
      set sections [tpitest::read_report [option report] 1]
      set problems {}
      set expected {
        settings {} inputs {} budget {}
        points {site kind tpff cell gain}
        refused {site kind reason detail}
        untestable {class faults}
        chains {chain length partitions latches}
        slack {mode corner check before after}
        estimate {}
        runtime {step seconds cpu_seconds}
      }
      foreach {section columns} $expected {
        if {![dict exists $sections $section]} {
          lappend problems "section $section missing"
          continue
        }
        lassign [dict get $sections $section] header rows
        if {![llength $header]} { lappend problems "section $section has no header row" }
        if {[llength $columns] && $header ne $columns} { lappend problems "section $section header {$header}, {$columns} expected" }
      }
      set codes {CLOCK SCAN SYNC DONTTOUCH MACRO TESTCTL PORT UNKNOWN NOGAIN SLACK BUDGET LEGAL LOAD}
      if {[dict exists $sections refused]} {
        foreach row [tpitest::section_rows $sections refused] {
          if {[dict get $row reason] ni $codes} { lappend problems "refused reason '[dict get $row reason]'" }
        }
      }
      if {[dict exists $sections slack]} {
        set seen {}
        foreach row [tpitest::section_rows $sections slack] {
          dict set seen [string tolower "[dict get $row mode] [dict get $row check]"] 1
          foreach key {before after} {
            if {![string is double -strict [dict get $row $key]]} { lappend problems "slack $key '[dict get $row $key]' is not a number" }
          }
        }
        foreach want {{functional setup} {functional hold} {shift hold} {capture hold}} {
          if {![dict exists $seen $want]} { lappend problems "slack has no $want row" }
        }
      }
      if {[dict exists $sections estimate] && ![regexp -nocase {estimate} [tpitest::slurp [option report]]]} {
        lappend problems "estimate is not labelled as the tool's estimate"
      }
      result report_sections_$name $problems
    }
  }

  changes {
    guarded changes_format_$name {
      lassign [tpitest::read_changes [option changes]] records problems
      if {[dict exists $options -netlist]} {
        set s [settings [option settings] {}]
        set netlist [tpitest::read_netlist [option netlist] [dict get $s design] $work gate]
        set tpffs 0
        set latches 0
        set buffers 0
        dict for {inst cell} [dict get $netlist cells] {
          if {[string match tpi_ff_* $inst]} { incr tpffs }
          if {[string match tpi_lockup_* $inst]} { incr latches }
          if {[string match tpi_scan_out_* $inst]} { incr buffers }
        }
        set counted {}
        foreach record $records {
          if {[dict exists $record op]} { dict incr counted [dict get $record op] }
        }
        foreach {op have} [list tpff $tpffs lockup $latches scan_out $buffers] {
          set listed [expr {[dict exists $counted $op] ? [dict get $counted $op] : 0}]
          if {$listed != $have} { lappend problems "$listed $op lines for $have in the netlist" }
        }

        # a scan_out line names the buffer on its own chain's port
        set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]
        foreach record $records {
          if {![dict exists $record op] || [dict get $record op] ne "scan_out"} continue
          if {![dict exists $record chain] || [llength [dict get $record cells]] != 1} continue
          set inst [lindex [dict get $record cells] 0 0]
          set port "$scan_out\[[dict get $record chain]\]"
          if {![dict exists $netlist cells $inst pins Y]} continue
          set driven [tpitest::loads $netlist [tpitest::pin_bit $netlist $inst Y]]
          if {[list port $port] ni $driven} { lappend problems "scan_out line of chain [dict get $record chain] names $inst, which does not drive $port" }
        }
        foreach record $records {
          foreach cell [dict get $record cells] {
            lassign $cell inst master
            if {![dict exists $netlist cells $inst]} {
              lappend problems "cell $inst of a [dict get $record op] change is not in the netlist"
            } elseif {[dict get $netlist cells $inst type] ne $master} {
              lappend problems "cell $inst is [dict get $netlist cells $inst type], the change list says $master"
            }
          }
        }
      }
      result changes_format_$name $problems
    }
  }

  budget {
    guarded budget_$name {
      set s [settings [option settings] {}]
      set ratio [expr {[dict exists $s tpff_ratio] ? [dict get $s tpff_ratio] : 100}]
      set gold [tpitest::read_netlist [option gold] [dict get $s design] $work gold]
      set gate [tpitest::read_netlist [option gate] [dict get $s design] $work gate]
      set functional [llength [tpitest::scan_flops $gold]]
      set budget [expr {$functional / $ratio}]
      set used 0
      set problems {}
      foreach flop [tpitest::scan_flops $gate] {
        if {[string match tpi_ff_* $flop]} {
          incr used
        } elseif {![dict exists $gold cells $flop]} {
          lappend problems "new scan flop $flop is not named tpi_ff_<n>"
        }
      }
      if {$used > $budget} { lappend problems "$used TP-FFs for a budget of $budget ($functional flops, ratio $ratio)" }
      set text [tpitest::slurp [option report]]
      set sections [tpitest::read_report [option report]]
      set budget_text [join [concat {*}[dict get $sections budget]] " "]
      foreach number [list $functional $budget $used] what {{functional scan flops} budget {TP-FFs used}} {
        if {![regexp "(^|\\s)${number}(\\s|$)" $budget_text]} { lappend problems "report budget section lacks $what ($number)" }
      }
      result budget_$name $problems
      puts "# $name: $functional functional scan flops, ratio $ratio, budget $budget, $used TP-FFs"
    }
  }

  untouched {
    guarded untouched_$name {
      set s [settings [option settings] {}]
      set gold [tpitest::read_netlist [option gold] [dict get $s design] $work gold]
      set gate [tpitest::read_netlist [option gate] [dict get $s design] $work gate]
      set problems {}
      set sections [tpitest::read_report [option report]]
      set sites {}
      foreach row [tpitest::section_rows $sections points] { lappend sites [dict get $row site] }
      if {![llength $sites]} { lappend problems "no point inserted anywhere, so the case shows nothing" }

      # protected nets keep their driver, loads and masters
      foreach net [option nets {}] {
        if {$net in $sites} { lappend problems "point on dont_touch net $net" }
        set bit [dict get $gold bits $net]
        set pins [concat [list [dict get $gold driver $bit]] [tpitest::loads $gold $bit]]
        if {![dict exists $gate bits $net]} {
          lappend problems "net $net is gone"
          continue
        }
        set gate_bit [dict get $gate bits $net]
        set gate_pins [concat [list [dict get $gate driver $gate_bit]] [tpitest::loads $gate $gate_bit]]
        if {[lsort $pins] ne [lsort $gate_pins]} {
          lappend problems "net $net pins changed from {[lsort $pins]} to {[lsort $gate_pins]}"
        }
        foreach pin $pins {
          set inst [lindex $pin 0]
          if {$inst eq "port"} continue
          if {[dict get $gold cells $inst type] ne [dict get $gate cells $inst type]} {
            lappend problems "cell $inst on $net replaced"
          }
        }
      }

      # synchroniser stages: same masters, same D nets, no tap, chain not ending on the first stage
      set stages [option sync {}]
      foreach inst $stages {
        if {[dict get $gold cells $inst type] ne [dict get $gate cells $inst type]} { lappend problems "synchroniser stage $inst replaced" }
        # the dump names a net after its first port, so a chain port on the D net renames it
        set d_bit [tpitest::pin_bit $gold $inst D]
        set d_net [tpitest::net_name $gold $d_bit]
        set d_driver [driver_of $gold $d_bit]
        set gate_d_driver [driver_of $gate [tpitest::pin_bit $gate $inst D]]
        if {$d_driver ne $gate_d_driver} {
          lappend problems "synchroniser stage $inst D moved from $d_net (driven by {$d_driver}) to a net driven by {$gate_d_driver}"
        }
        if {$d_net in $sites} { lappend problems "point on synchroniser input $d_net" }
        set out [tpitest::pin_bit $gate $inst QN]
        foreach load [tpitest::loads $gate $out] {
          lassign $load li lp
          if {$li eq "port"} {
            if {$inst eq [lindex $stages 0]} { lappend problems "chain ends on first synchroniser stage $inst" }
            continue
          }
          if {$lp ne "SI" && ![dict exists $gold cells $li]} { lappend problems "new cell $li loads synchroniser stage $inst" }
        }
      }
      foreach record [lindex [tpitest::read_changes [option changes]] 0] {
        foreach cell [dict get $record cells] {
          lassign $cell inst master
          if {$inst in $stages} { lappend problems "change list touches $inst" }
        }
      }
      result untouched_$name $problems
    }
  }

  sync_fanin {
    # -settings S -gold ORIGINAL.v -gate EDITED.v -report R -first FLOP -second FLOP
    guarded untouched_fanin_$name {
      set s [settings [option settings] {}]
      set gold [tpitest::read_netlist [option gold] [dict get $s design] $work gold]
      set gate [tpitest::read_netlist [option gate] [dict get $s design] $work gate]
      set sections [tpitest::read_report [option report]]
      set first [option first]
      set second [option second]
      set problems {}

      # logic between the stages, traced in the original netlist
      set outputs {}
      dict for {pin info} [dict get $gold cells $first pins] {
        if {[lindex $info 0] eq "output"} { lappend outputs [lindex $info 1] }
      }
      lassign [cone $gold $outputs forward] after_first after_cells
      lassign [cone $gold [list [tpitest::pin_bit $gold $second D]] backward] before_second before_cells
      set between {}
      foreach inst $after_cells {
        if {$inst in $before_cells} { lappend between $inst }
      }

      # its fan-in, first-stage output and second-stage D included
      set inputs {}
      set logic_nets {}
      foreach inst $between {
        dict for {pin info} [dict get $gold cells $inst pins] {
          lassign $info dir bit
          if {$dir eq "input"} { lappend inputs $bit } else { lappend logic_nets $bit }
        }
      }
      lassign [cone $gold $inputs backward] fanin fanin_cells
      set nets [lsort -unique [concat $fanin $logic_nets]]
      set cells [lsort -unique [concat $between $fanin_cells]]
      set names {}
      set side_names {}
      foreach bit $nets {
        dict set names [tpitest::net_name $gold $bit] $bit
        if {$bit ni $after_first} { lappend side_names [tpitest::net_name $gold $bit] }
      }
      if {![llength $side_names]} { lappend problems "no net outside the first stage's logic feeds the logic between $first and $second, so the case shows nothing" }
      puts "# $name: [llength $between] cells between $first and $second, fan-in {[lsort $side_names]}"

      # no cell of that logic or its fan-in replaced
      foreach inst $cells {
        if {![dict exists $gate cells $inst]} {
          lappend problems "cell $inst is gone"
        } elseif {[dict get $gold cells $inst type] ne [dict get $gate cells $inst type]} {
          lappend problems "cell $inst replaced by [dict get $gate cells $inst type]"
        }
      }

      # every net keeps its driver and its functional loads on one net; taps and scan pins may join
      set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]
      foreach bit $nets {
        set net [tpitest::net_name $gold $bit]
        set driver [driver_of $gold $bit]
        set pins [list $driver]
        foreach load [tpitest::loads $gold $bit] {
          lassign $load inst port
          if {$port ne "SI" && !($inst eq "port" && [string first "$scan_out\[" $port] == 0)} { lappend pins $load }
        }
        set found {}
        foreach pin $pins {
          lassign $pin inst port
          if {$inst eq "port"} {
            set gate_bit [expr {[dict exists $gate bits $port] ? [dict get $gate bits $port] : ""}]
          } else {
            set gate_bit [expr {[dict exists $gate cells $inst pins $port] ? [tpitest::pin_bit $gate $inst $port] : ""}]
          }
          dict lappend found $gate_bit $pin
        }
        if {[dict size $found] != 1} {
          lappend problems "net $net is split into [dict size $found] nets ([join [dict values $found] {, }])"
          continue
        }
        set gate_bit [lindex [dict keys $found] 0]
        if {[driver_of $gate $gate_bit] ne $driver} {
          lappend problems "net $net is driven by {[driver_of $gate $gate_bit]}, not {$driver}"
        }
        foreach load [tpitest::loads $gate $gate_bit] {
          lassign $load inst port
          if {[string match tpi_ctl_* $inst]} { lappend problems "control gate $inst sits on $net" }
        }
      }

      # report: no control point in the fan-in, refused ones as SYNC or an earlier reason
      foreach row [tpitest::section_rows $sections points] {
        if {![string match obs* [dict get $row kind]] && [dict exists $names [dict get $row site]]} {
          lappend problems "[dict get $row kind] point on [dict get $row site]"
        }
      }
      set named {}
      foreach row [tpitest::section_rows $sections refused] {
        set site [dict get $row site]
        if {![dict exists $names $site]} continue
        set reason [dict get $row reason]
        if {[string match obs* [dict get $row kind]]} {
          if {$reason eq "SYNC" && $site in $side_names} { lappend problems "observation of $site refused as SYNC" }
        } elseif {$reason ni {CLOCK SCAN TESTCTL SYNC}} {
          lappend problems "[dict get $row kind] on $site refused as $reason, not SYNC"
        } elseif {$reason eq "SYNC" && $site in $side_names} {
          lappend named "$site [dict get $row kind]"
        }
      }
      if {![llength $named]} { lappend problems "refused names no control point on {[lsort $side_names]} as SYNC" }
      puts "# $name: control refused as SYNC on the fan-in: [expr {[llength $named] ? [join $named {, }] : "none"}]"
      result untouched_fanin_$name $problems
    }
  }

  crossing_fanout {
    # -settings S -gold ORIGINAL.v -gate EDITED.v -report R -crossing FLOP
    guarded crossing_fanout_$name {
      set s [settings [option settings] {}]
      set gold [tpitest::read_netlist [option gold] [dict get $s design] $work gold]
      set gate [tpitest::read_netlist [option gate] [dict get $s design] $work gate]
      set sections [tpitest::read_report [option report]]
      set crossing [option crossing]
      set problems {}

      # the register captures from a flop of another clock alone
      set clock [dict get [tpitest::element $gold $crossing] clock]
      set d_bit [tpitest::pin_bit $gold $crossing D]
      set source [lindex [driver_of $gold $d_bit] 0]
      if {$source eq "none" || $source eq "port" || [lindex [tpitest::master_class [dict get $gold cells $source type]] 0] ne "flop"} {
        lappend problems "$crossing D is not driven by a flop, so the case shows nothing"
      } elseif {[dict get [tpitest::element $gold $source] clock] eq $clock} {
        lappend problems "$crossing and $source are both on $clock, so the case shows nothing"
      }

      # its combinational fan-out and the registers that this reaches
      set outputs {}
      dict for {pin info} [dict get $gold cells $crossing pins] {
        if {[lindex $info 0] eq "output"} { lappend outputs [lindex $info 1] }
      }
      lassign [cone $gold $outputs forward] after_nets after_cells
      set registers {}
      foreach bit $after_nets {
        foreach load [tpitest::loads $gold $bit] {
          lassign $load inst pin
          if {$inst ne "port" && $pin eq "D" && [lindex [tpitest::master_class [dict get $gold cells $inst type]] 0] eq "flop"} {
            dict set registers $inst 1
          }
        }
      }
      if {[dict size $registers] < 2} {
        lappend problems "the logic after $crossing reaches the D pin of [dict size $registers] registers, so it has a second stage"
      }

      # that logic and its fan-in, apart from the register's own D and Q nets
      set own [lmap bit [concat $d_bit $outputs] {tpitest::net_name $gold $bit}]
      set inputs {}
      foreach inst $after_cells {
        dict for {pin info} [dict get $gold cells $inst pins] {
          lassign $info dir bit
          if {$dir eq "input" && $bit ni $after_nets} { lappend inputs $bit }
        }
      }
      lassign [cone $gold $inputs backward] fanin
      set logic {}
      foreach bit [lsort -unique [concat $after_nets $fanin]] {
        set net [tpitest::net_name $gold $bit]
        if {$net ni $own} { dict set logic $net $bit }
      }
      puts "# $name: $crossing reaches [dict size $registers] registers through [llength $after_cells] cells with [llength $fanin] fan-in nets"

      # report: no SYNC on the logic or its fan-in, the register's own nets never taken
      set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]
      set controls {}
      set taken {}
      set refusals {}
      foreach row [tpitest::section_rows $sections points] {
        set site [dict get $row site]
        if {$site in $own} { lappend problems "[dict get $row kind] point on $site of $crossing" }
        if {![dict exists $logic $site] || [string match obs* [dict get $row kind]]} continue
        lappend controls $site
        lappend taken "$site [dict get $row kind]"

        # the control gate carries every functional load of the site
        lassign [split [dict get $row cell] :] inst master
        if {![dict exists $gate cells $inst]} {
          lappend problems "control cell $inst of $site is not in the edited netlist"
          continue
        }
        if {[dict get $gate cells $inst type] ne $master} {
          lappend problems "control cell $inst is [dict get $gate cells $inst type], the report says $master"
        }
        foreach load [tpitest::loads $gold [dict get $logic $site]] {
          lassign $load li lp
          if {$lp eq "SI" || ($li eq "port" && [string first "$scan_out\[" $lp] == 0)} continue
          if {$li eq "port"} {
            set bit [expr {[dict exists $gate bits $lp] ? [dict get $gate bits $lp] : ""}]
          } else {
            set bit [expr {[dict exists $gate cells $li pins $lp] ? [tpitest::pin_bit $gate $li $lp] : ""}]
          }
          if {[lindex [driver_of $gate $bit] 0] ne $inst} {
            lappend problems "$li/$lp, a load of $site, is driven by {[driver_of $gate $bit]}, not by control cell $inst"
          }
        }
      }
      foreach row [tpitest::section_rows $sections refused] {
        set site [dict get $row site]
        set reason [dict get $row reason]
        if {$site in $own} {
          if {$reason ni {CLOCK SCAN TESTCTL SYNC}} { lappend problems "[dict get $row kind] on $site of $crossing refused as $reason, not SYNC" }
        } elseif {[dict exists $logic $site]} {
          if {$reason eq "SYNC"} { lappend problems "[dict get $row kind] on $site refused as SYNC" }
          if {![string match obs* [dict get $row kind]]} {
            lappend controls $site
            dict incr refusals $reason
          }
        }
      }
      if {![llength $controls]} { lappend problems "the report names no control point on the logic after $crossing or its fan-in, so the case shows nothing" }
      puts "# $name: control points after $crossing: [expr {[llength $taken] ? [join $taken {, }] : "none"}], refused: [expr {[dict size $refusals] ? $refusals : "none"}]"

      # edited netlist: the register keeps its master, its D driver and its loads
      if {[dict get $gold cells $crossing type] ne [dict get $gate cells $crossing type]} { lappend problems "$crossing replaced" }
      if {[driver_of $gold $d_bit] ne [driver_of $gate [tpitest::pin_bit $gate $crossing D]]} {
        lappend problems "$crossing D moved to a net driven by {[driver_of $gate [tpitest::pin_bit $gate $crossing D]]}"
      }
      dict for {pin info} [dict get $gate cells $crossing pins] {
        lassign $info dir bit
        if {$dir ne "output"} continue
        foreach load [tpitest::loads $gate $bit] {
          lassign $load li lp
          if {$li eq "port" || $lp eq "SI" || [dict exists $gold cells $li] || [string match tpi_lockup_* $li] || [string match tpi_scan_out_* $li]} continue
          lappend problems "new cell $li loads $crossing/$pin"
        }
      }
      result crossing_fanout_$name $problems
    }
  }

  scan_out {
    # -settings S -netlist WRITTEN.v -scandef F -report R -boxes FILE [-loads FILE]
    guarded scan_out_$name {
      set s [settings [option settings] {}]
      set count [dict get $s chains]
      set scan_in [expr {[dict exists $s scan_in] ? [dict get $s scan_in] : "scan_in"}]
      set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]
      set netlist [tpitest::read_netlist [option netlist] [dict get $s design] $work written]
      set defchains [tpitest::read_scandef [option scandef]]
      set sections [tpitest::read_report [option report]]
      set reported {}
      foreach row [tpitest::section_rows $sections settings] { dict set reported [dict get $row key] [dict get $row value] }
      if {![dict exists $reported max_displacement_um]} { error "the report's settings give no max_displacement_um" }
      set reach [expr {8 * [dict get $reported max_displacement_um]}]
      set boxes {}
      foreach line [split [string trim [tpitest::slurp [option boxes]]] \n] {
        if {[llength $line] != 5} { error "box line '$line' not understood" }
        dict set boxes [string map {\\ {}} [lindex $line 0]] [lrange $line 1 4]
      }

      # overload and unbuffered rows of the edits section
      set overloaded {}
      set unbuffered {}
      foreach row [tpitest::section_rows $sections edits] {
        switch [dict get $row edit] {
          overload { dict set overloaded [dict get $row object] [dict get $row detail] }
          unbuffered { dict set unbuffered [dict get $row object] [dict get $row detail] }
        }
      }
      lassign [tpitest::trace_all $netlist $count $scan_in $scan_out] chains problems

      set buffers {}
      set direct {}
      set flop_tails 0
      set farthest 0.0
      for {set i 0} {$i < $count} {incr i} {
        set port "$scan_out\[$i\]"
        if {![dict exists $netlist bits $port]} {
          lappend problems "no port $port"
          continue
        }

        # the element that drives the port, through a scan-out buffer if there is one
        lassign [driver_of $netlist [dict get $netlist bits $port]] driver pin
        set buffer ""
        if {[string match tpi_scan_out_* $driver]} {
          set buffer $driver
          lassign [driver_of $netlist [tpitest::pin_bit $netlist $buffer A]] driver pin
        }
        if {$driver in {none port}} {
          lappend problems "chain $i: $port has no element before it"
          continue
        }
        set traced [lindex $chains $i]
        set tail [expr {[llength $traced] ? [dict get [lindex $traced end] inst] : ""}]
        if {$tail ne $driver} { lappend problems "chain $i: the trace ends at '$tail', but $port is fed from $driver" }
        set listed {}
        foreach chain $defchains {
          if {[string match chain${i}_seg* [dict get $chain name]] && [dict get $chain stop] eq [list PIN $port]} {
            set listed [concat [dict get $chain floating] {*}[dict get $chain ordered]]
          }
        }
        if {[string map {\\ {}} $driver] ni $listed} { lappend problems "chain $i: $driver is not in the SCANDEF segment that stops at $port" }

        set class [lindex [tpitest::master_class [dict get $netlist cells $driver type]] 0]
        if {$class eq "latch"} {
          if {$buffer ne ""} { lappend problems "chain $i: tail latch $driver drives $port through $buffer" }
          if {$pin ne "Q"} { lappend problems "chain $i: $port is fed from $driver/$pin, not Q" }
          continue
        }
        if {$class ne "flop"} {
          lappend problems "chain $i: $port is fed from $driver/$pin, which is neither a scan flop nor a latch"
          continue
        }
        incr flop_tails
        if {$pin ne "QN"} { lappend problems "chain $i: [expr {$buffer eq "" ? $port : $buffer}] is fed from $driver/$pin, not QN" }

        # a flop drives its port itself only where the report says that no site was free
        if {$buffer eq "" && [dict exists $unbuffered $port]} {
          dict set direct $port $driver
          continue
        }
        foreach load [tpitest::loads $netlist [tpitest::pin_bit $netlist $driver QN]] {
          if {[lindex $load 0] eq "port"} { lappend problems "chain $i: port [lindex $load 1] is on the QN net of tail flop $driver" }
        }
        if {$buffer eq ""} {
          lappend problems "chain $i: tail flop $driver drives $port with no scan-out buffer and no unbuffered row for the port"
          continue
        }
        dict set buffers $buffer $i
        set master [dict get $netlist cells $buffer type]
        if {![regexp {^BUF(x2|x4|x8)_ASAP7_75t_(R|L|SL)$} $master]} { lappend problems "chain $i: scan-out buffer $buffer is $master, not of the BUF row" }

        # distance to the flop
        set ends [list [string map {\\ {}} $driver] [string map {\\ {}} $buffer]]
        set missing [lmap inst $ends {expr {[dict exists $boxes $inst] ? [continue] : $inst}}]
        if {[llength $missing]} {
          lappend problems "chain $i: no placement for {$missing}"
          continue
        }
        set gap [box_gap [dict get $boxes [lindex $ends 0]] [dict get $boxes [lindex $ends 1]]]
        if {$gap > $reach + 1e-6} {
          lappend problems "chain $i: $buffer is [format %.2f $gap] um from $driver, more than $reach um"
        }
        set farthest [expr {max($farthest, $gap)}]
      }

      # every scan-out buffer belongs to a chain that ends on a flop
      dict for {inst cell} [dict get $netlist cells] {
        if {[string match tpi_scan_out_* $inst] && ![dict exists $buffers $inst]} {
          lappend problems "$inst drives no scan_out port of a chain that ends on a flop"
        }
      }
      dict for {object detail} $unbuffered {
        if {![dict exists $direct $object]} { lappend problems "unbuffered row for $object, which no tail flop drives directly" }
      }
      set summary "$flop_tails of $count chains end on a flop, [dict size $buffers] scan-out buffers, [dict size $direct] unbuffered"

      # load rule, with the ratio and Liberty files of the report's settings
      if {[dict exists $options -loads]} {
        foreach key {load_ratio liberty_slow liberty_fast} {
          if {![dict exists $reported $key] || [dict get $reported $key] eq ""} { error "the report's settings give no $key for the load rule" }
        }
        set ratio [dict get $reported load_ratio]
        set limits [dict create slow [tpitest::max_capacitance [dict get $reported liberty_slow]] \
          fast [tpitest::max_capacitance [dict get $reported liberty_fast]]]
        set measured {}
        foreach line [split [string trim [tpitest::slurp [option loads]]] \n] {
          if {$line eq ""} continue
          if {[llength $line] != 5} { error "load line '$line' not understood" }
          lassign $line inst pin - slow fast
          dict set measured [string map {\\ {}} $inst] $pin [dict create slow $slow fast $fast]
        }

        # A grown buffer was legalised again and its wire may have shortened, so
        # the load that made it grow may read up to 15% lower now.
        set tolerance 0.15
        set drives {x2 x4 x8}
        set highest 0.0
        dict for {buffer i} $buffers {
          set master [dict get $netlist cells $buffer type]
          if {![regexp {^BUF(x2|x4|x8)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue
          set key [string map {\\ {}} $buffer]
          if {![dict exists $measured $key Y]} {
            lappend problems "no load measured at $buffer/Y"
            continue
          }
          set over {}
          set within 1
          set needed 0
          set index [lsearch $drives $drive]
          set smaller [expr {$index > 0 ? "BUF[lindex $drives [expr {$index - 1}]]_ASAP7_75t_$flavour" : ""}]
          foreach corner {slow fast} {
            set load [dict get $measured $key Y $corner]
            foreach cell [concat $master $smaller] {
              if {![dict exists $limits $corner $cell Y]} { error "no max_capacitance for $cell/Y in the $corner Liberty" }
            }
            set allowed [expr {$ratio * [dict get $limits $corner $master Y]}]
            set highest [expr {max($highest, $load / $allowed)}]
            if {$load > $allowed} { lappend over [format "%.2f fF at the %s corner, over %.2f fF" $load $corner $allowed] }
            if {$load > (1 - $tolerance) * $allowed} { set within 0 }
            if {$smaller ne "" && $load > (1 - $tolerance) * $ratio * [dict get $limits $corner $smaller Y]} { set needed 1 }
          }
          if {[llength $over]} {
            if {$drive ne [lindex $drives end]} { lappend problems "chain $i: $buffer ($master) carries [join $over {, }] and is not at the end of the BUF row" }
            if {![dict exists $overloaded $buffer]} { lappend problems "chain $i: $buffer ($master) carries [join $over {, }] with no overload row" }
          } elseif {$within && [dict exists $overloaded $buffer]} {
            lappend problems "chain $i: overload row for $buffer, which carries [format %.2f [dict get $measured $key Y slow]] fF, within the limit"
          }
          if {$smaller ne "" && !$needed} {
            lappend problems "chain $i: $buffer is $master, but $smaller would carry its [format %.2f [dict get $measured $key Y slow]] fF within the limit"
          }
        }
        dict for {object detail} $overloaded {
          if {[string match tpi_scan_out_* $object] && ![dict exists $buffers $object]} {
            lappend problems "overload row for $object, which is no scan-out buffer of a chain"
          }
        }
        append summary [format ", highest load %.0f%% of load_ratio %s of max_capacitance, %d overload rows" \
          [expr {100 * $highest}] $ratio [dict size $overloaded]]
      }
      puts "# $name: $summary, farthest [format %.2f $farthest] um from its flop (limit $reach um)"
      result scan_out_$name $problems
    }
  }

  cop {
    # -session FILE -fsim DIR -sites {net flop expected_or_- ...} -tolerance T
    guarded cop_$name {
      set tool {}
      set problems {}
      foreach line [split [tpitest::slurp [option session]] \n] {
        if {[regexp {^error (.*)$} $line -> message]} { lappend problems "tool session: $message" }
        if {[regexp {^cop (\S+) (\S+)$} $line -> net value]} { dict set tool $net $value }
      }

      # captured values from the unloads, QN inversions undone
      set positions {}
      foreach line [lrange [split [string trim [tpitest::slurp [option fsim]/chains.tsv]] \n] 1 end] {
        lassign [split $line \t] chain position inst kind clock edge inverting
        dict lappend positions $chain [list $position $inst $kind $inverting]
      }
      set where {}
      dict for {chain entries} $positions {
        set entries [lsort -integer -index 0 $entries]
        set after_flops 0
        set after_inverting 0
        for {set k [expr {[llength $entries] - 1}]} {$k >= 0} {incr k -1} {
          lassign [lindex $entries $k] position inst kind inverting
          if {$kind eq "flop"} { dict set where $inst [list $chain $after_flops $after_inverting] }
          if {$kind eq "flop"} { incr after_flops }
          if {$inverting} { incr after_inverting }
        }
      }
      set unload {}
      foreach line [split [string trim [tpitest::slurp [option fsim]/unload.txt]] \n] {
        lassign $line pattern chain bits
        dict set unload $pattern $chain $bits
      }
      set patterns [dict size $unload]
      if {$patterns < 500} { lappend problems "only $patterns unloads from the fault simulator" }
      set tolerance [option tolerance 0.05]
      foreach {net flop expected} [option sites] {
        if {![dict exists $where $flop]} {
          lappend problems "$flop is in no chain of chains.tsv"
          continue
        }
        lassign [dict get $where $flop] chain index inverted
        set count 0
        dict for {pattern chains} $unload {
          set bit [string index [dict get $chains $chain] $index]
          set qn [expr {$bit ^ ($inverted % 2)}]
          incr count [expr {!$qn}]
        }
        set measured [expr {double($count) / $patterns}]
        if {$expected ne "-" && abs($measured - $expected) > $tolerance} {
          lappend problems "fault simulator measures [format %.3f $measured] on $net, the fixture gives $expected, so the unloads are misread"
        }
        if {![dict exists $tool $net]} {
          lappend problems "tool gave no probability for $net"
        } elseif {![string is double -strict [dict get $tool $net]]} {
          lappend problems "tool probability '[dict get $tool $net]' for $net"
        } elseif {abs([dict get $tool $net] - $measured) > $tolerance} {
          lappend problems "$net: tool [format %.3f [dict get $tool $net]], measured [format %.3f $measured] over $patterns patterns"
        }
        puts "# $name: $net measured [format %.4f $measured] over $patterns patterns, tool [expr {[dict exists $tool $net] ? [dict get $tool $net] : "none"}]"
      }
      result cop_$name $problems
    }
  }

  badrun {
    # -log FILE -status FILE -before FILE -after FILE -patterns {REGEX ...}
    guarded bad_input_$name {
      set problems {}
      set status [string trim [tpitest::slurp [option status]]]
      if {$status ne "2"} { lappend problems "exit status $status, 2 expected" }
      set lines [split [string trim [tpitest::slurp [option log]]] \n]
      set errors [lsearch -all -inline -regexp $lines {^hahndorf-tpi: error:}]
      if {[llength $errors] != 1} {
        lappend problems "[llength $errors] lines start with 'hahndorf-tpi: error:' ([lindex [lsearch -all -inline -regexp $lines {\S}] end])"
      } else {
        foreach pattern [option patterns] {
          if {![regexp -nocase -- $pattern [lindex $errors 0]]} { lappend problems "message does not name /$pattern/: [lindex $errors 0]" }
        }
      }
      foreach line [lsearch -all -inline -regexp $lines {\[ERROR|^Error:}] { lappend problems "tool error leaked: $line" }
      if {[tpitest::slurp [option before]] ne [tpitest::slurp [option after]]} { lappend problems "output folder changed" }
      result bad_input_$name $problems
    }
  }

  endpoints {
    # -session FILE -expect {PIN ...} -also {PIN ...}
    guarded shift_endpoints_$name {
      set problems {}
      set listed {}
      foreach line [split [tpitest::slurp [option session]] \n] {
        if {[regexp {^error (.*)$} $line -> message]} { lappend problems "tool session: $message" }
        if {[regexp {^endpoint (\S+) (\S+)} $line -> pin slack]} { dict set listed $pin $slack }
      }
      foreach pin [concat [option expect] [option also {}]] {
        if {![dict exists $listed $pin]} { lappend problems "$pin missing from the shift-hold endpoints ([dict size $listed] listed)" }
      }
      result shift_endpoints_$name $problems
    }
  }

  same_netlist {
    # -settings S -a WRITTEN.v -b DATABASE.v: the same cells, masters and nets, whatever the net names
    guarded netlist_matches_odb_$name {
      set s [settings [option settings] {}]
      set a [tpitest::read_netlist [option a] [dict get $s design] $work written]
      set b [tpitest::read_netlist [option b] [dict get $s design] $work database]
      set problems [lmap conflict [tpitest::driver_conflicts $a] {string cat "netlist: " $conflict}]
      dict for {inst cell} [dict get $b cells] {
        if {![dict exists $a cells $inst]} {
          lappend problems "$inst of the database is not in the netlist"
        } elseif {[dict get $a cells $inst type] ne [dict get $cell type]} {
          lappend problems "$inst is [dict get $a cells $inst type] in the netlist, [dict get $cell type] in the database"
        }
      }
      dict for {inst cell} [dict get $a cells] {
        if {![dict exists $b cells $inst]} { lappend problems "$inst of the netlist is not in the database" }
      }
      foreach side {a b} {
        set groups($side) {}
        set netlist [set $side]
        set members {}
        dict for {bit pins} [dict get $netlist loads] { dict set members $bit $pins }
        dict for {bit pin} [dict get $netlist driver] { dict lappend members $bit $pin }
        dict for {bit pins} $members {
          set key [lsort [lmap pin $pins {join $pin /}]]
          foreach pin $key { dict set groups($side) $pin $key }
        }
      }
      dict for {pin key} $groups(b) {
        if {![dict exists $groups(a) $pin]} {
          lappend problems "$pin is unconnected in the netlist"
        } elseif {[dict get $groups(a) $pin] ne $key} {
          lappend problems "$pin shares a net with {[dict get $groups(a) $pin]} in the netlist, {$key} in the database"
        }
      }
      set unique {}
      foreach problem $problems { if {$problem ni $unique} { lappend unique $problem } }
      result netlist_matches_odb_$name $unique
    }
  }

  macro_inputs {
    # -settings S -gold ORIGINAL.v -report R -observed {NET ...}
    guarded macro_inputs_$name {
      set s [settings [option settings] {}]
      set gold [tpitest::read_netlist [option gold] [dict get $s design] $work gold]
      set sections [tpitest::read_report [option report]]
      set problems {}
      set only_macro {}
      dict for {bit loads} [dict get $gold loads] {
        set macro_loads 0
        foreach load $loads {
          lassign $load inst pin
          if {$inst ne "port" && [lindex [tpitest::master_class [dict get $gold cells $inst type]] 0] eq "comb"
              && [string match fakeram* [dict get $gold cells $inst type]]} { incr macro_loads }
        }
        if {$macro_loads && $macro_loads == [llength $loads]} { dict set only_macro [tpitest::net_name $gold $bit] 1 }
      }
      if {![dict size $only_macro]} { lappend problems "the original netlist has no net that feeds only SRAM inputs" }
      set observed {}
      foreach row [tpitest::section_rows $sections points] {
        if {[string match -nocase obs* [dict get $row kind]]} { dict set observed [dict get $row site] 1 }
      }
      foreach net [option observed] {
        if {![dict exists $observed $net]} { lappend problems "$net feeds only the SRAM and has no observation point" }
      }
      foreach row [tpitest::section_rows $sections refused] {
        if {[dict exists $only_macro [dict get $row site]] && [dict get $row reason] in {CLOCK SCAN SYNC MACRO}} {
          lappend problems "[dict get $row site] feeds only SRAM inputs but is refused as [dict get $row reason]"
        }
      }
      result macro_inputs_$name $problems
    }
  }

  untimed {
    # -session FILE: functional setup through every test_mode control gate has no path
    guarded functional_test_paths_$name {
      set problems {}
      set gates 0
      foreach line [split [tpitest::slurp [option session]] \n] {
        if {[regexp {^error (.*)$} $line -> message]} { lappend problems "tool session: $message" }
        if {[regexp {^slack (\S+) (\S+)$} $line -> net slack]} {
          incr gates
          if {![string is double -strict $slack] || $slack < 1e8} {
            lappend problems "$net is timed in functional mode (setup slack $slack ps)"
          }
        }
      }
      if {!$gates && ![llength $problems]} { lappend problems "no control gate driven by test_mode found" }
      result functional_test_paths_$name $problems
    }
  }

  sums {
    puts [tpitest::folder_sums [option folder]]
    exit 0
  }

  default {
    puts "FAIL $name: unknown check $check"
    exit 1
  }
}

exit [expr {$failures > 0}]
