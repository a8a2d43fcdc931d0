# review checks on a tool result: tclsh checks.tcl points|share|anchors|targets|selftest ARGS...
source [file join [file dirname [info script]] .. tpi lib.tcl]

proc say {line} { puts $line; flush stdout }
proc pass {name} { say "PASS $name" }
proc fail {name reason} { say "FAIL $name: $reason" }

proc sequential {netlist inst} {
  lassign [tpitest::master_class [dict get $netlist cells $inst type]] class
  expr {$class ni {comb buf inv}}
}

proc bit_of {netlist name} {
  if {![dict exists $netlist bits $name]} { return -code error "net $name is not in the input netlist" }
  dict get $netlist bits $name
}

proc output_bits {netlist inst} {
  set bits {}
  dict for {pin info} [dict get $netlist cells $inst pins] {
    lassign $info dir bit
    if {$dir eq "output"} { lappend bits $bit }
  }
  return $bits
}

# nets reached forward through combinational cells, and the register pins and ports at the end
proc fanout_cone {netlist bit} {
  set nets [dict create $bit 1]
  set sinks {}
  set queue [list $bit]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [tpitest::loads $netlist $current] {
      lassign $load inst pin
      if {$inst eq "port"} { dict set sinks port:$pin 1; continue }
      if {[sequential $netlist $inst]} { dict set sinks $inst 1; continue }
      foreach out [output_bits $netlist $inst] {
        if {[dict exists $nets $out]} continue
        dict set nets $out 1
        lappend queue $out
      }
    }
  }
  list [dict keys $nets] [dict keys $sinks]
}

# nets reached backward through combinational cells, and the registers and ports at the start
proc fanin_cone {netlist bit} {
  set nets [dict create $bit 1]
  set sources {}
  set queue [list $bit]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![dict exists $netlist driver $current]} continue
    lassign [dict get $netlist driver $current] inst pin
    if {$inst eq "port"} { dict set sources $pin 1; continue }
    if {[sequential $netlist $inst]} { dict set sources $inst 1; continue }
    dict for {name info} [dict get $netlist cells $inst pins] {
      lassign $info dir in
      if {$dir ne "input" || [dict exists $nets $in]} continue
      dict set nets $in 1
      lappend queue $in
    }
  }
  list [dict keys $nets] [dict keys $sources]
}

# registers and ports reached through D, clock-gate enable or port loads, leaving out SI and SE
proc functional_fanout {netlist bit} {
  set seen [dict create $bit 1]
  set sinks {}
  set queue [list $bit]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach load [tpitest::loads $netlist $current] {
      lassign $load inst pin
      if {$inst eq "port"} { dict set sinks $pin 1; continue }
      if {[sequential $netlist $inst]} {
        if {$pin ni {SI SE}} { dict set sinks $inst 1 }
        continue
      }
      foreach out [output_bits $netlist $inst] {
        if {[dict exists $seen $out]} continue
        dict set seen $out 1
        lappend queue $out
      }
    }
  }
  lsort [dict keys $sinks]
}

proc meets {a b} {
  foreach item $a {
    if {$item in $b} { return $item }
  }
  return ""
}

proc report_points {path} {
  set sections [tpitest::read_report $path]
  foreach section {points budget} {
    if {![dict exists $sections $section]} { return -code error "report has no $section section" }
  }
  set points [tpitest::section_rows $sections points]
  foreach row $points {
    foreach key {site kind tpff cell} {
      if {![dict exists $row $key] || [dict get $row $key] eq ""} { return -code error "points row without $key: $row" }
    }
  }
  return $points
}

proc budget {path} {
  set sections [tpitest::read_report $path]
  set result {}
  foreach row [tpitest::section_rows $sections budget] {
    dict set result [dict get $row item] [dict get $row count]
  }
  return $result
}

proc control {kind} { expr {$kind in {c0 c1}} }

# sharing violations of a list of points: control cones that meet, observed cones that meet
proc share_problems {netlist points} {
  set control {}
  set observe {}
  set groups {}
  foreach row $points {
    dict lappend groups [dict get $row tpff] $row
  }
  dict for {tpff rows} $groups {
    set cones {}
    foreach row $rows {
      set site [dict get $row site]
      set bit [bit_of $netlist $site]
      lassign [fanout_cone $netlist $bit] out
      lassign [fanin_cone $netlist $bit] in
      lappend cones [list $site [dict get $row kind] $out $in]
    }
    set count [llength $cones]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cones $i] site_a kind_a out_a in_a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $cones $j] site_b kind_b out_b in_b
        if {[control $kind_a] && [control $kind_b]} {
          set net [meet_name $netlist $out_a $out_b]
          if {$net ne ""} { lappend control "$tpff drives $kind_a $site_a and $kind_b $site_b, fan-out cones meet at $net" }
        } elseif {![control $kind_a] && ![control $kind_b]} {
          set net [meet_name $netlist $in_a $in_b]
          if {$net ne ""} { lappend observe "$tpff observes $site_a and $site_b, fan-in cones meet at $net" }
        } else {
          if {[control $kind_a]} {
            set net [meet_name $netlist $out_a $in_b]
            set pair "$kind_a $site_a and obs $site_b"
          } else {
            set net [meet_name $netlist $in_a $out_b]
            set pair "obs $site_a and $kind_b $site_b"
          }
          if {$net ne ""} { lappend observe "$tpff serves $pair, cones meet at $net" }
        }
      }
    }
  }
  list $control $observe
}

proc meet_name {netlist a b} {
  set bit [meets $a $b]
  if {$bit eq ""} { return "" }
  tpitest::net_name $netlist $bit
}

# anchors: value of a net under one support assignment, from the cell functions of the fixtures
proc cell_value {master inputs} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)\d} $master -> op]} {
    set values [dict values $inputs]
    switch $op {
      AND { set v [expr {[lsearch $values 0] < 0}] }
      NAND { set v [expr {[lsearch $values 0] >= 0}] }
      OR { set v [expr {[lsearch $values 1] >= 0}] }
      NOR { set v [expr {[lsearch $values 1] < 0}] }
      XOR - XNOR {
        set v 0
        foreach x $values { set v [expr {$v ^ $x}] }
        if {$op eq "XNOR"} { set v [expr {!$v}] }
      }
    }
    return $v
  }
  if {[string match INV* $master]} { return [expr {![dict get $inputs A]}] }
  if {[string match BUF* $master] || [string match HB* $master]} { return [dict get $inputs A] }
  return -code error "no function for master $master"
}

proc net_value {netlist bit assignment memo_name} {
  upvar $memo_name memo
  if {[dict exists $memo $bit]} { return [dict get $memo $bit] }
  if {![dict exists $netlist driver $bit]} { return -code error "net [tpitest::net_name $netlist $bit] has no driver" }
  lassign [dict get $netlist driver $bit] inst pin
  if {$inst eq "port"} {
    if {![dict exists $assignment $pin]} { return -code error "port $pin is outside the support" }
    set value [dict get $assignment $pin]
  } elseif {[sequential $netlist $inst]} {
    if {![dict exists $assignment $inst]} { return -code error "register $inst is outside the support" }
    set value [dict get $assignment $inst]
    if {$pin eq "QN"} { set value [expr {!$value}] }
  } else {
    set inputs {}
    dict for {name info} [dict get $netlist cells $inst pins] {
      lassign $info dir in
      if {$dir eq "input"} { dict set inputs $name [net_value $netlist $in $assignment memo] }
    }
    set value [cell_value [dict get $netlist cells $inst type] $inputs]
  }
  dict set memo $bit $value
  return $value
}

proc decode_state {support state} {
  set number [expr "0x$state"]
  set assignment {}
  set index 0
  foreach element $support {
    dict set assignment $element [expr {($number >> $index) & 1}]
    incr index
  }
  return $assignment
}

proc site_values {netlist bit support states} {
  set values ""
  foreach state $states {
    set memo {}
    append values [net_value $netlist $bit [decode_state $support $state] memo]
  }
  return $values
}

# root of a net through buffers and inverters
proc root_bit {netlist bit} {
  while {[dict exists $netlist driver $bit]} {
    lassign [dict get $netlist driver $bit] inst pin
    if {$inst eq "port"} break
    lassign [tpitest::master_class [dict get $netlist cells $inst type]] class
    if {$class ni {buf inv}} break
    set bit [tpitest::pin_bit $netlist $inst A]
  }
  return $bit
}

proc expected_anchor {netlist bit} {
  set root [root_bit $netlist $bit]
  lassign [fanin_cone $netlist $root] nets sources
  # the specification leaves scan pins out of an anchor's fan-out
  list [lsort $sources] [functional_fanout $netlist $root]
}

# change lines of points, each with the report row of its site
proc anchored_points {report changes} {
  lassign [tpitest::read_changes $changes] records problems
  if {[llength $problems]} { return -code error "change list: [lindex $problems 0]" }
  set rows [report_points $report]
  set kinds {control0 c0 control1 c1 observe obs}
  set result {}
  foreach record $records {
    set op [dict get $record op]
    if {$op ni {control0 control1 observe}} continue
    set names {}
    foreach cell [dict get $record cells] { lappend names [lindex $cell 0] }
    set matches {}
    foreach row $rows {
      if {[dict get $row kind] ne [dict get $kinds $op] || [dict get $row tpff] ne [dict get $record tpff]} continue
      set cell [lindex [split [dict get $row cell] :] 0]
      if {$cell eq "-" ? [llength $names] == 0 : $cell in $names} { lappend matches [dict get $row site] }
    }
    lappend result [list $matches [dict get $record site]]
  }
  return $result
}

# problems of anchors against the input netlist, by check: values, states, distinct, support
proc anchor_problems {netlist anchored} {
  set problems [dict create values {} states {} distinct {} unique {} support {} scanfree {}]
  set resolved {}
  foreach item $anchored {
    lassign $item matches site
    set support [dict get $site support]
    set fanout [dict get $site fanout]
    # several report rows can share a TP-FF and have no cell of their own (taps), so the support decides
    if {[llength $matches] > 1} {
      set narrowed {}
      foreach name $matches {
        if {[expected_anchor $netlist [bit_of $netlist $name]] eq [list $support $fanout]} { lappend narrowed $name }
      }
      set matches $narrowed
    }
    if {[llength $matches] != 1} {
      dict lappend problems values "a change line with support of [llength $support] matches [llength $matches] report rows"
      continue
    }
    set name [lindex $matches 0]
    set bit [bit_of $netlist $name]
    lappend resolved [list $name $bit $site]

    if {[expected_anchor $netlist $bit] ne [list $support $fanout]} {
      lassign [expected_anchor $netlist $bit] want_support want_fanout
      dict lappend problems support "$name: support {$support} fanout {$fanout}, the input netlist gives {$want_support} and {$want_fanout}"
    }
    # the stock chains are rebuilt by every insert, so a register seen only through SI or SE
    # makes the anchor depend on the chain order of the netlist it was taken from
    set functional [functional_fanout $netlist [root_bit $netlist $bit]]
    set scan {}
    foreach register $fanout {
      if {$register ni $functional} { lappend scan $register }
    }
    if {[llength $scan]} { dict lappend problems scanfree "$name: fanout lists [join $scan {, }], reached only through SI or SE pins" }

    if {[catch {site_values $netlist $bit $support [dict get $site states]} values]} {
      dict lappend problems values "$name: $values"
      continue
    }
    set given [dict get $site values]
    if {$values ne $given} {
      for {set k 0} {$k < [string length $values]} {incr k} {
        if {[string index $values $k] ne [string index $given $k]} break
      }
      dict lappend problems values "$name: state [lindex [dict get $site states] $k] gives [string index $values $k] in the input netlist, the anchor says [string index $given $k]"
    }
    foreach value {0 1} {
      if {[string first $value $values] < 0} { dict lappend problems states "$name: no listed state sets the site to $value ([llength [dict get $site states]] states)" }
    }
  }

  # anchors of two sites differ
  set count [llength $resolved]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $resolved $i] name_a bit_a site_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $resolved $j] name_b bit_b site_b
      if {[root_bit $netlist $bit_a] ne [root_bit $netlist $bit_b] && $site_a eq $site_b} { dict lappend problems distinct "$name_a and $name_b have the same anchor" }
    }
  }

  # the matching rule of replay on the unchanged netlist: no net of another root has the same
  # support and fan-out and reproduces the values, or their complement, under every state
  set roots {}
  dict for {name bit} [dict get $netlist bits] {
    if {![dict exists $netlist driver $bit]} continue
    set root [root_bit $netlist $bit]
    if {![dict exists $roots $root]} { dict set roots $root [list $name [expected_anchor $netlist $root]] }
  }
  foreach item $resolved {
    lassign $item name bit site
    set own [root_bit $netlist $bit]
    set key [list [dict get $site support] [dict get $site fanout]]
    set values [dict get $site values]
    set inverse [string map {0 1 1 0} $values]
    dict for {root info} $roots {
      lassign $info other anchor
      if {$root eq $own || $anchor ne $key} continue
      if {[catch {site_values $netlist $root [dict get $site support] [dict get $site states]} theirs]} continue
      if {$theirs eq $values || $theirs eq $inverse} { dict lappend problems unique "$other reproduces the anchor of $name under its [llength [dict get $site states]] states" }
    }
  }
  return $problems
}

proc run_points {name report args} {
  set rows [report_points $report]
  set missing {}
  foreach {site kind} $args {
    set found 0
    foreach row $rows {
      if {[dict get $row site] eq $site && [dict get $row kind] eq $kind} { set found 1 }
    }
    if {!$found} { lappend missing "$kind $site" }
  }
  if {[llength $missing]} {
    set picked {}
    foreach row $rows { lappend picked "[dict get $row kind] [dict get $row site] ([dict get $row tpff])" }
    fail $name "no point [join $missing { or }], the tool picked [join $picked {, }]"
  } else {
    pass $name
  }
}

proc run_share {name report verilog top work} {
  set netlist [tpitest::read_netlist $verilog $top $work $name]
  set points [report_points $report]
  set budget [budget $report]
  if {![dict exists $budget tpff_budget] || [dict get $budget tpff_budget] < 2} {
    fail ${name}_budget "the budget allows [dict get $budget tpff_budget] TP-FFs, at least 2 are needed"
  } else {
    pass ${name}_budget
  }
  set controls 0
  foreach row $points { if {[control [dict get $row kind]]} { incr controls } }
  lassign [share_problems $netlist $points] control observe

  # the rule is exercised only where some control points have meeting cones at all
  set pooled {}
  foreach row $points {
    if {[control [dict get $row kind]]} { lappend pooled [dict replace $row tpff any] }
  }
  lassign [share_problems $netlist $pooled] meeting
  if {[llength $meeting]} {
    pass ${name}_meeting_pair
  } else {
    fail ${name}_meeting_pair "no two control points have meeting fan-out cones, so the sharing rule is not exercised"
  }
  if {$controls < 2} {
    fail ${name}_control_cones "only $controls control points, so no pair is judged"
  } elseif {[llength $control]} {
    fail ${name}_control_cones [join $control {; }]
  } else {
    pass ${name}_control_cones
  }
  if {[llength $observe]} { fail ${name}_observe_cones [join $observe {; }] } else { pass ${name}_observe_cones }
}

proc run_anchors {name report changes verilog top work args} {
  set netlist [tpitest::read_netlist $verilog $top $work $name]
  set anchored [anchored_points $report $changes]
  set sites {}
  foreach item $anchored { lappend sites {*}[lindex $item 0] }
  if {[llength $args]} {
    set hit {}
    foreach site $args { if {$site in $sites} { lappend hit $site } }
    if {[llength $hit]} { pass ${name}_sites } else { fail ${name}_sites "no point on [join $args { or }], the change list has points on [join $sites {, }]" }
  }
  if {![llength $anchored]} {
    foreach check {values states distinct unique support scanfree} { fail ${name}_$check "the change list has no point" }
    return
  }
  set problems [anchor_problems $netlist $anchored]
  foreach check {values states distinct unique support scanfree} {
    set list [dict get $problems $check]
    if {[llength $list]} { fail ${name}_$check [join $list {; }] } else { pass ${name}_$check }
  }
}

# TP-FF and flop pairs for the capture timing: every flop in the fan-out cone of a control site
proc run_targets {report verilog top work} {
  set netlist [tpitest::read_netlist $verilog $top $work targets]
  set pairs {}
  foreach row [report_points $report] {
    if {![control [dict get $row kind]]} continue
    lassign [fanout_cone $netlist [bit_of $netlist [dict get $row site]]] nets sinks
    foreach sink $sinks {
      if {[string match port:* $sink]} continue
      if {![string match SDF* [dict get $netlist cells $sink type]]} continue
      set pair "[dict get $row tpff] $sink"
      if {$pair ni $pairs} { lappend pairs $pair }
    }
  }
  foreach pair $pairs { puts $pair }
}

# each check on inputs that it must reject
proc run_selftest {verilog_meet verilog_cmp work} {
  set meet [tpitest::read_netlist $verilog_meet meet $work self_meet]
  set cmp [tpitest::read_netlist $verilog_cmp cmp $work self_cmp]

  set bad [list {site m1 kind c1 tpff tpi_ff_0 cell x:OR2x2} {site m2 kind c1 tpff tpi_ff_0 cell y:OR2x2}]
  set good [list {site m1 kind c1 tpff tpi_ff_0 cell x:OR2x2} {site m2 kind c1 tpff tpi_ff_1 cell y:OR2x2}]
  lassign [share_problems $meet $bad] control_bad
  lassign [share_problems $meet $good] control_good
  if {[llength $control_bad] == 1 && ![llength $control_good]} { pass selftest_control_cones } else { fail selftest_control_cones "shared m1 and m2 gave {$control_bad}, separate ones {$control_good}" }

  set bad [list {site ma_leaf0 kind obs tpff tpi_ff_0 cell -} {site m1 kind obs tpff tpi_ff_0 cell -} {site m2 kind c1 tpff tpi_ff_0 cell y:OR2x2}]
  lassign [share_problems $meet $bad] control observe
  if {[llength $observe] == 1} { pass selftest_observe_cones } else { fail selftest_observe_cones "overlapping taps gave {$observe}" }

  # hit0 with 64 random states, then all-zero (equal words, valid and way stored 0, so hit0 is 1)
  # and valid alone at 1 (hit0 is 0)
  set support {valid way}
  for {set i 0} {$i < 16} {incr i} { lappend support wa$i wb$i }
  set support [lsort $support]
  set fanout {h0 r00 r01 r02 r03 r04 r05 r06 r07}
  set states {}
  for {set k 0} {$k < 64} {incr k} {
    lappend states [format %09x [expr {(($k + 1) * 0x2545F4914F6CD) & 0x3ffffffff}]]
  }
  lappend states 0 [format %09x [expr {1 << [lsearch $support valid]}]]
  set values [site_values $cmp [bit_of $cmp hit0] $support $states]
  set good_site [dict create support $support fanout $fanout states $states values $values]
  set problems [anchor_problems $cmp [list [list hit0 $good_site]]]
  set clean [expr {![llength [concat {*}[dict values $problems]]]}]

  set flipped $good_site
  dict set flipped values [string range $values 0 end-1][expr {![string index $values end]}]
  set short $good_site
  dict set short states [lrange $states 0 end-2]
  dict set short values [string range $values 0 end-2]
  set values_bad [dict get [anchor_problems $cmp [list [list hit0 $flipped]]] values]
  set states_bad [dict get [anchor_problems $cmp [list [list hit0 $short]]] states]
  set copy $good_site
  dict set copy fanout {h1 r10 r11 r12 r13 r14 r15 r16 r17}
  set twin [dict get [anchor_problems $cmp [list [list hit0 $good_site] [list hit1 $good_site]]] distinct]
  set support_bad [dict get [anchor_problems $cmp [list [list hit0 $copy]]] support]
  set scan $good_site
  dict set scan fanout [lsort [concat $fanout e0]]
  set scan_bad [dict get [anchor_problems $cmp [list [list hit0 $scan]]] scanfree]
  set hit1_support $support
  set hit1_states [lrange $states 0 end-2]
  set hit1_site [dict create support $support fanout {h1 r10 r11 r12 r13 r14 r15 r16 r17} states $hit1_states \
    values [site_values $cmp [bit_of $cmp hit1] $support $hit1_states]]
  set unique_bad [dict get [anchor_problems $cmp [list [list hit1 $hit1_site]]] unique]
  set unique_good [dict get [anchor_problems $cmp [list [list hit0 $good_site]]] unique]
  if {[llength $unique_bad] && ![llength $unique_good]} { pass selftest_anchor_unique } else { fail selftest_anchor_unique "random states on hit1 gave {$unique_bad}, hit0 with both values {$unique_good}" }
  foreach {check result} [list values $values_bad states $states_bad distinct $twin support $support_bad scanfree $scan_bad] {
    if {$clean && [llength $result]} { pass selftest_anchor_$check } else { fail selftest_anchor_$check "good anchor clean $clean, bad anchor gave {$result}: [dict get $problems $check]" }
  }
}

set command [lindex $argv 0]
if {[catch {
  switch $command {
    points { run_points {*}[lrange $argv 1 end] }
    share { run_share {*}[lrange $argv 1 end] }
    anchors { run_anchors {*}[lrange $argv 1 end] }
    targets { run_targets {*}[lrange $argv 1 end] }
    selftest { run_selftest {*}[lrange $argv 1 end] }
    default { error "unknown command $command" }
  }
} message]} {
  fail ${command}_[lindex $argv 1] "check could not run: [lindex [split $message \n] 0]"
  exit 1
}
