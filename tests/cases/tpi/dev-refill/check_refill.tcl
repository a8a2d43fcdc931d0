# tclsh check_refill.tcl -name N -settings S -gold ORIGINAL.v -gate INSERTED.v -report R -work DIR
source [file join [file dirname [info script]] ../../../tpi/lib.tcl]

set failures 0
set options $argv

proc option {name args} {
  if {[dict exists $::options -$name]} { return [dict get $::options -$name] }
  if {[llength $args]} { return [lindex $args 0] }
  return -code error "option -$name missing"
}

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

proc guarded {test body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $test: $message"
    incr ::failures
  }
}


proc setting {key default} {
  if {[dict exists $::settings $key]} { return [dict get $::settings $key] }
  return $default
}

proc class_of {netlist inst} {
  lindex [tpitest::master_class [dict get $netlist cells $inst type]] 0
}

proc combinational {netlist inst} {
  expr {[class_of $netlist $inst] in {comb buf inv}}
}

proc pins_of {netlist inst direction} {
  set bits {}
  dict for {pin entry} [dict get $netlist cells $inst pins] {
    lassign $entry dir bit
    if {$dir eq $direction} { lappend bits $pin $bit }
  }
  return $bits
}

# capture slot of a flop: its clock's place in capture_order, rising edge first
proc slot_of {netlist inst} {
  set e [tpitest::element $netlist $inst]
  set position [lsearch -exact $::capture_order [dict get $e clock]]
  if {$position < 0} { return -code error "flop $inst on clock '[dict get $e clock]', not in capture_order" }
  expr {2 * $position + ([dict get $e edge] eq "fall")}
}

proc slot_name {slot} {
  if {$slot eq ""} { return none }
  return "[lindex $::capture_order [expr {$slot / 2}]]_[expr {$slot % 2 ? "fall" : "rise"}]"
}

# combinational fan-out cone of a net: {nets flop-slots}, D pins only
proc fanout_cone {netlist bit} {
  set nets [dict create $bit 1]
  set slots {}
  set queue [list $bit]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [tpitest::loads $netlist $net] {
      lassign $load inst pin
      if {$inst eq "port"} continue
      if {[class_of $netlist $inst] eq "flop"} {
        if {$pin eq "D"} { lappend slots [slot_of $netlist $inst] }
        continue
      }
      if {![combinational $netlist $inst]} continue
      foreach {out next} [pins_of $netlist $inst output] {
        if {![dict exists $nets $next]} {
          dict set nets $next 1
          lappend queue $next
        }
      }
    }
  }
  return [list $nets $slots]
}

# combinational fan-in cone of a net: {nets flop-slots}
proc fanin_cone {netlist bit} {
  set nets [dict create $bit 1]
  set slots {}
  set queue [list $bit]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![dict exists $netlist driver $net]} continue
    lassign [dict get $netlist driver $net] inst pin
    if {$inst eq "port"} continue
    if {[class_of $netlist $inst] eq "flop"} {
      lappend slots [slot_of $netlist $inst]
      continue
    }
    if {![combinational $netlist $inst]} continue
    foreach {in next} [pins_of $netlist $inst input] {
      if {![dict exists $nets $next]} {
        dict set nets $next 1
        lappend queue $next
      }
    }
  }
  return [list $nets $slots]
}

proc latest {slots} {
  if {![llength $slots]} { return "" }
  lindex [lsort -integer $slots] end
}

proc common {a b} {
  set shared {}
  dict for {net -} $a { if {[dict exists $b $net]} { lappend shared $net } }
  return $shared
}

# gold net name of the net that a gate pin's driver drives
proc gold_net_of {gate gold bit} {
  if {![dict exists $gate driver $bit]} { return "" }
  lassign [dict get $gate driver $bit] inst pin
  if {$inst eq "port"} { return $pin }
  if {![dict exists $gold cells $inst]} { return "" }
  if {![dict exists $gold cells $inst pins $pin]} { return "" }
  tpitest::net_name $gold [tpitest::pin_bit $gold $inst $pin]
}

set name [option name]
set work [option work]
file mkdir $work
set settings [tpitest::read_settings [option settings]]
set capture_order [setting capture_order {}]
set scan_clock [setting scan_clock {}]
set ratio [setting tpff_ratio 100]
set per_tpff [setting points_per_tpff 6]
set test_mode [setting test_mode test_mode]

guarded refill_netlists_$name {
  set gold [tpitest::read_netlist [option gold] [dict get $settings design] $work gold]
  set gate [tpitest::read_netlist [option gate] [dict get $settings design] $work gate]
  set sections [tpitest::read_report [option report]]
  foreach section {budget points refused} {
    if {![dict exists $sections $section]} { error "report has no $section section" }
  }
  result refill_netlists_$name {}
}
if {![info exists sections]} { exit 1 }

# points as built: TP-FFs are the scan flops that the original lacks
set tpffs {}
foreach flop [tpitest::scan_flops $gate] {
  if {![dict exists $gold cells $flop]} { lappend tpffs $flop }
}
set traced {}
set trace_problems {}
set test_mode_bit [dict get $gate bits $test_mode]
foreach tpff $tpffs {
  set qn [tpitest::pin_bit $gate $tpff QN]

  # control: QN through an enable gate with test_mode, then into the control gates
  set enables {}
  set queue [list $qn]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [tpitest::loads $gate $net] {
      lassign $load inst pin
      if {$inst eq "port" || [dict exists $gold cells $inst] || ![combinational $gate $inst]} continue
      set inputs [pins_of $gate $inst input]
      set output [lindex [pins_of $gate $inst output] 1]
      if {[class_of $gate $inst] in {buf inv}} {
        lappend queue $output
      } elseif {$test_mode_bit in $inputs} {
        lappend enables $output
      }
    }
  }
  set controls {}
  set queue $enables
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [tpitest::loads $gate $net] {
      lassign $load inst pin
      if {$inst eq "port" || ![combinational $gate $inst]} continue
      if {[class_of $gate $inst] in {buf inv} && ![dict exists $gold cells $inst]} {
        lappend queue [lindex [pins_of $gate $inst output] 1]
      } else {
        lappend controls [list $inst $pin]
      }
    }
  }
  foreach control $controls {
    lassign $control inst enable_pin
    set master [dict get $gate cells $inst type]
    set kind [expr {[string match {OR*} $master] || [string match {NAND*} $master] ? "c1" : "c0"}]
    set others {}
    foreach {pin bit} [pins_of $gate $inst input] {
      if {$pin ne $enable_pin} { lappend others $bit }
    }
    set output [lindex [pins_of $gate $inst output] 1]
    if {[llength $others] != 1} {
      lappend trace_problems "control gate $inst of $tpff has [llength $others] functional inputs"
      continue
    }
    if {[dict exists $gold cells $inst]} {
      # a replaced inverter or buffer: the site is its own output net
      set site [tpitest::net_name $gold [tpitest::pin_bit $gold $inst [lindex [pins_of $gate $inst output] 0]]]
    } else {
      set site [gold_net_of $gate $gold [lindex $others 0]]
    }
    if {$site eq ""} {
      lappend trace_problems "control gate $inst of $tpff: no original net behind it"
      continue
    }
    lappend traced [list $site $kind $tpff]
  }

  # observation: back from D through new cells to nets of the original
  set taps {}
  set queue [list [tpitest::pin_bit $gate $tpff D]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$net eq $qn} continue
    set original [gold_net_of $gate $gold $net]
    if {$original eq "" && [dict exists $gold bits [tpitest::net_name $gate $net]]} {
      set original [tpitest::net_name $gate $net]
    }
    if {$original ne ""} {
      lappend taps $original
      continue
    }
    lassign [dict get $gate driver $net] inst pin
    if {$inst eq "port" || ![combinational $gate $inst]} {
      lappend trace_problems "D of $tpff reaches $inst/$pin, neither a tap nor a compactor"
      continue
    }
    foreach {pin bit} [pins_of $gate $inst input] { lappend queue $bit }
  }
  foreach tap $taps { lappend traced [list $tap obs $tpff] }
}

guarded refill_points_traced_$name {
  set problems $trace_problems
  set listed {}
  foreach row [tpitest::section_rows $sections points] {
    lappend listed [list [dict get $row site] [dict get $row kind] [dict get $row tpff]]
  }
  foreach point $listed {
    if {$point ni $traced} { lappend problems "report point {$point} is not built so in the netlist" }
  }
  foreach point $traced {
    if {$point ni $listed} { lappend problems "netlist point {$point} is missing from the report" }
  }
  if {![llength $traced]} { lappend problems "no point traced in the netlist" }
  result refill_points_traced_$name $problems
}

# count against the initial solution's size
guarded refill_count_$name {
  set problems {}
  set functional [llength [tpitest::scan_flops $gold]]
  set budget [expr {$functional / $ratio}]
  set figures {}
  foreach row [tpitest::section_rows $sections budget] {
    dict set figures [lindex [dict values $row] 0] [lindex [dict values $row] 1]
  }
  foreach {key want} [list functional_flops $functional tpff_budget $budget] {
    if {![dict exists $figures $key]} {
      lappend problems "budget section has no $key row"
    } elseif {[dict get $figures $key] != $want} {
      lappend problems "$key [dict get $figures $key] in the report, $want from the netlist"
    }
  }
  if {[llength $tpffs] > $budget} { lappend problems "[llength $tpffs] TP-FFs built for a budget of $budget" }
  set listed [llength [tpitest::section_rows $sections points]]
  set by_kind 0
  dict for {key value} $figures {
    if {[string match *_points $key]} { incr by_kind $value }
  }
  if {$by_kind != $listed} { lappend problems "budget section counts $by_kind points, points section lists $listed" }
  set initial [expr {$budget * $per_tpff}]
  if {[llength $traced] <= $initial} {
    lappend problems "[llength $traced] points built, no more than budget $budget x points_per_tpff $per_tpff"
  }
  result refill_count_$name $problems
  puts "# $name: budget $budget, points_per_tpff $per_tpff, [llength $traced] points in [llength $tpffs] TP-FFs"
}

# sharing rules on the original netlist
set groups {}
foreach point $traced {
  lassign $point site kind tpff
  dict lappend groups $tpff [list $site $kind]
}
set slot_problems {}
set control_problems {}
set observe_problems {}
set limit_problems {}
guarded refill_cones_$name {
  dict for {tpff members} $groups {
    set cones {}
    foreach member $members {
      lassign $member site kind
      if {![dict exists $gold bits $site]} { error "site $site is not a net of the original" }
      set bit [dict get $gold bits $site]
      lassign [fanout_cone $gold $bit] out out_slots
      lassign [fanin_cone $gold $bit] in in_slots
      if {$kind eq "obs"} {
        set slot [latest $out_slots]
        if {$slot eq ""} { set slot [latest $in_slots] }
      } else {
        set slot [latest $out_slots]
      }
      if {$slot eq ""} { set slot [expr {2 * [lsearch -exact $capture_order $scan_clock]}] }
      lappend cones [dict create site $site kind $kind out $out in $in slot $slot]
    }

    # one capture slot, which is the TP-FF's own clock and edge
    set element [tpitest::element $gate $tpff]
    set own [expr {2 * [lsearch -exact $capture_order [dict get $element clock]] + ([dict get $element edge] eq "fall")}]
    foreach cone $cones {
      if {[dict get $cone slot] != $own} {
        lappend slot_problems "$tpff is [slot_name $own], its [dict get $cone kind] point [dict get $cone site] captures last at [slot_name [dict get $cone slot]]"
      }
    }

    # disjoint cones
    set count [llength $cones]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $cones $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $cones $j]
        set pair "[dict get $a kind] [dict get $a site] and [dict get $b kind] [dict get $b site] of $tpff"
        set ka [expr {[dict get $a kind] eq "obs"}]
        set kb [expr {[dict get $b kind] eq "obs"}]
        if {!$ka && !$kb} {
          set shared [common [dict get $a out] [dict get $b out]]
          if {[llength $shared]} { lappend control_problems "fan-out cones of $pair meet at [llength $shared] nets ([tpitest::net_name $gold [lindex $shared 0]])" }
        } elseif {$ka && $kb} {
          set shared [common [dict get $a in] [dict get $b in]]
          if {[llength $shared]} { lappend observe_problems "fan-in cones of $pair meet at [llength $shared] nets ([tpitest::net_name $gold [lindex $shared 0]])" }
        } else {
          set observe [expr {$ka ? $a : $b}]
          set control [expr {$ka ? $b : $a}]
          set shared [common [dict get $observe in] [dict get $control out]]
          if {[llength $shared]} { lappend observe_problems "fan-in cone of the observation point meets the fan-out cone of the control point, $pair ([tpitest::net_name $gold [lindex $shared 0]])" }
        }
      }
    }

    set observed [llength [lsearch -all -index 1 $members obs]]
    set controlled [expr {[llength $members] - $observed}]
    if {$controlled > 8} { lappend limit_problems "$tpff serves $controlled control points" }
    if {$observed > 8} { lappend limit_problems "$tpff serves $observed observation points" }
  }
  set shared_tpffs 0
  dict for {tpff members} $groups { if {[llength $members] > 1} { incr shared_tpffs } }
  if {!$shared_tpffs} {
    lappend control_problems "no TP-FF serves two points, so no sharing rule is exercised"
  }
  result refill_capture_slot_$name $slot_problems
  result refill_control_cones_$name $control_problems
  result refill_observe_cones_$name $observe_problems
  result refill_points_per_tpff_limit_$name $limit_problems
  set observed_points [llength [lsearch -all -index 1 $traced obs]]
  puts "# $name: $observed_points observation points, shared TP-FFs $shared_tpffs"
}

# a BUDGET refusal is never also a point
guarded refill_budget_refusals_$name {
  set problems {}
  set points {}
  set point_sites {}
  foreach row [tpitest::section_rows $sections points] {
    dict set points "[dict get $row site] [dict get $row kind]" 1
    dict set point_sites [dict get $row site] 1
  }
  set refusals 0
  foreach row [tpitest::section_rows $sections refused] {
    if {[dict get $row reason] ne "BUDGET"} continue
    incr refusals
    set site [dict get $row site]
    if {[dict exists $points "$site [dict get $row kind]"]} {
      lappend problems "[dict get $row kind] point on $site is refused as BUDGET and listed as a point"
    } elseif {[dict exists $point_sites $site]} {
      lappend problems "$site has a point and a [dict get $row kind] candidate refused as BUDGET"
    }
  }
  if {!$refusals} { lappend problems "no BUDGET refusal in the report, so the case shows nothing" }
  result refill_budget_refusals_$name $problems
}

exit [expr {$failures > 0}]
