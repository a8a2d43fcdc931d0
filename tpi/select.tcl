namespace eval tpi::select {
  # compactor threshold x of the NAND and NOR rules
  variable threshold 0.1
  variable observe_width 8
  variable control_width 8
  variable crf_levels {0.0 0.25 0.5 0.75 1.0}
  variable refused {}
  variable banned {}
  variable gain_floor 1e-6
  variable settings {}
  # rescoring results stay valid until a committed point moves a net of
  # their region
  variable cache {}
  # trials run beside the head of the order, valid until the model changes
  variable spare {}
  variable epoch 0
  variable changed_at
  variable verbose 1
  variable counters {}
  # slack refusals by {net kind}, fixed while the design is not edited
  variable slack_results {}
  variable structural {}
}

proc tpi::select::note {text} {
  variable verbose
  variable started
  if {$verbose} {
    puts [format "tpi: select: %6.1f s %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
  }
}

proc tpi::select::measured {name script} {
  variable counters
  set start [clock microseconds]
  set result [uplevel 1 $script]
  dict incr counters $name [expr {[clock microseconds] - $start}]
  return $result
}

proc tpi::select::current {key} {
  variable cache
  variable changed_at
  if {![dict exists $cache $key]} { return 0 }
  lassign [dict get $cache $key] when result
  foreach other [lindex $result 1] {
    if {[info exists changed_at($other)] && $changed_at($other) >= $when} { return 0 }
  }
  return 1
}

proc tpi::select::scored_trial {net kind value} {
  variable cache
  variable epoch
  variable counters
  set key [list $net $kind $value]
  if {[current $key]} {
    dict incr counters reused
    return [lindex [dict get $cache $key] 1]
  }
  variable spare
  if {[dict exists $spare $key]} {
    set result [dict get $spare $key]
  } else {
    set start [clock microseconds]
    set result [tpi::cop::trial $net $kind $value]
    dict incr counters rescored
    dict incr counters microseconds [expr {[clock microseconds] - $start}]
  }
  dict set cache $key [list $epoch $result]
  return $result
}

# Ties in gain or addition go by net index, then by kind, so the order never
# depends on the order in which results arrived.
proc tpi::select::by_value {entries direction} {
  lsort -real $direction -index 0 [lsort -integer -index 1 [lsort -ascii -index 2 $entries]]
}

# exact gain of adding a point, and of removing it
proc tpi::select::gain {net kind} {
  if {$kind eq "obs"} {
    return [expr {-[lindex [scored_trial $net obs 1.0] 0]}]
  }
  expr {-[lindex [scored_trial $net control $kind] 0]}
}

proc tpi::select::gain_current {net kind} {
  if {$kind eq "obs"} {
    return [current [list $net obs 1.0]]
  }
  current [list $net control $kind]
}

proc tpi::select::addition {net kind} {
  if {$kind eq "obs"} {
    return [lindex [scored_trial $net obs ""] 0]
  }
  lindex [scored_trial $net control ""] 0
}

proc tpi::select::addition_current {net kind} {
  if {$kind eq "obs"} {
    return [current [list $net obs ""]]
  }
  current [list $net control ""]
}

proc tpi::select::committed {touched} {
  variable epoch
  variable changed_at
  incr epoch
  foreach net $touched { set changed_at($net) $epoch }
  incr epoch
}

# structural refusal as {CODE detail}, or {}
proc tpi::select::structural_refusal {net kind} {
  variable structural
  set key [list $net $kind]
  if {![dict exists $structural $key]} {
    dict set structural $key [structural_rules $net $kind]
  }
  return [dict get $structural $key]
}

proc tpi::select::structural_rules {net kind} {
  upvar 0 tpi::netlist::net_driver driver
  upvar 0 tpi::netlist::net_loads loads
  upvar 0 tpi::netlist::cell_kind cell_kind
  upvar 0 tpi::netlist::cell_name cell_name
  if {[tpi::netlist::has clock $net]} { return {CLOCK "net is on the clock network"} }
  if {[tpi::netlist::has scan $net]} { return {SCAN "net is a scan path"} }
  if {[tpi::netlist::has test_control $net] || [tpi::netlist::has scan_enable_pin $net]} {
    return {TESTCTL "net carries test_mode or scan_enable"}
  }
  if {$kind ne "obs" && [tpi::netlist::has read_gate $net]} {
    return {TESTCTL "net is on a gate that blocks macro read data in test mode"}
  }
  if {[tpi::netlist::has sync $net]} { return {SYNC "net is a synchroniser stage"} }
  if {[tpi::netlist::has crossing $net]} { return {SYNC "net crosses between asynchronous clocks"} }
  if {$kind ne "obs" && [tpi::netlist::has sync_side $net]} {
    return {SYNC "net feeds the logic between synchroniser stages"}
  }
  if {[tpi::netlist::has dont_touch $net]} { return {DONTTOUCH "net is dont_touch"} }
  set source [lindex $driver $net 0]
  if {$source ne "" && $source >= 0 && [tpi::netlist::cell_has dont_touch_cell $source]} {
    return [list DONTTOUCH "driven by dont_touch cell [lindex $cell_name $source]"]
  }
  set buffer [port_buffer $net]
  if {[llength $buffer]} {
    lassign $buffer cell port
    return [list PORT "joins port $port to its buffer [lindex $cell_name $cell]"]
  }
  set macro_only [expr {$source ne "" && $source >= 0 && [lindex $cell_kind $source] eq "macro"}]
  foreach load [lindex $loads $net] {
    set cell [lindex $load 0]
    if {$cell < 0 || [lindex $cell_kind $cell] ne "macro"} { set macro_only 0 }
  }
  if {$macro_only} { return {MACRO "net joins macro pins only"} }
  if {$kind eq "obs" && [tpi::netlist::has unknown $net]} {
    return {UNKNOWN "an unknown from macro read data can reach the net"}
  }
  if {$kind ne "obs"} {
    set sink [opens_unknown $net]
    if {$sink ne ""} {
      return [list UNKNOWN "a control point here lets macro read data reach $sink"]
    }
  }
  return {}
}

# The buffer or inverter that is the only cell pin on a port's net, its
# input for an input port and its output for an output port, as {cell port},
# else {}
proc tpi::select::port_buffer {net} {
  upvar 0 tpi::netlist::net_driver driver
  upvar 0 tpi::netlist::net_loads loads
  lassign [lindex $driver $net] source pin
  set cells {}
  set ports {}
  foreach load [lindex $loads $net] {
    lassign $load cell name
    if {$cell < 0} { lappend ports $name } else { lappend cells $cell }
  }
  if {$source eq "" || $source >= 0} {
    if {$source eq "" || [llength $ports] == 0 || [llength $cells]} { return {} }
    set cell $source
    set port [lindex $ports 0]
  } else {
    if {[llength $cells] != 1} { return {} }
    set cell [lindex $cells 0]
    set port $pin
  }
  if {[tpi::netlist::polarity $cell] == 0} { return {} }
  return [list $cell $port]
}

# A control point makes a constant net random. Where that constant blocked
# macro read data, the unknown would reach a register, so the point is
# refused. Returns the first register pin reached, else "".
proc tpi::select::opens_unknown {net} {
  upvar 0 tpi::netlist::value value
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_outputs outputs
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_name names
  upvar 0 tpi::netlist::net_loads loads
  if {![info exists value($net)] || $value($net) ni {0 1}} { return "" }
  set current [dict create $net R]
  set queue [dict create]
  foreach load [lindex $tpi::cop::comb_loads $net] {
    set cell [lindex $load 0]
    dict set queue [lindex $tpi::cop::level_of $cell] $cell 1
  }
  while {[dict size $queue]} {
    set level [tcl::mathfunc::min {*}[dict keys $queue]]
    set cells [dict keys [dict get $queue $level]]
    dict unset queue $level
    foreach cell $cells {
      set count [llength [lindex $inputs $cell]]
      set known {}
      set unknown {}
      set index 0
      foreach input [lindex $inputs $cell] {
        if {[dict exists $current $input]} {
          set v [dict get $current $input]
        } elseif {[info exists value($input)]} {
          set v $value($input)
        } else {
          set v R
        }
        if {$v in {0 1}} { lappend known $index $v } elseif {$v eq "X"} { lappend unknown $index }
        incr index
      }
      set info [tpi::liberty::cell_info [lindex $master $cell]]
      foreach output [dict get $info outputs] out [lindex $outputs $cell] {
        if {$out < 0} { continue }
        set table [tpi::netlist::truth_table $cell $output]
        foreach {index level_value} $known {
          set table [tpi::liberty::cofactor $table $index $level_value $count]
        }
        set mask [expr {(1 << (1 << $count)) - 1}]
        if {$table == 0} {
          set v 0
        } elseif {$table == $mask} {
          set v 1
        } else {
          set v R
          foreach index $unknown {
            if {[tpi::liberty::depends $table $index $count]} { set v X; break }
          }
        }
        set old [expr {[info exists value($out)] ? $value($out) : "R"}]
        if {$v eq $old} { continue }
        dict set current $out $v
        if {$v eq "X"} {
          foreach load [lindex $loads $out] {
            lassign $load other pin
            if {$other >= 0 && [lindex $kind $other] in {flop latch icg}} { return "[lindex $names $other]/$pin" }
          }
        }
        foreach load [lindex $tpi::cop::comb_loads $out] {
          set next [lindex $load 0]
          dict set queue [lindex $tpi::cop::level_of $next] $next 1
        }
      }
    }
  }
  return ""
}

proc tpi::select::refuse {net kind reason detail} {
  variable refused
  variable banned
  set key [list $net $kind]
  if {$reason ne "BUDGET"} { dict set banned $key 1 }
  if {[dict exists $refused $key]} { return }
  dict set refused $key [list net [tpi::netlist::name $net] kind $kind reason $reason detail $detail]
}

# small inverters and buffers become site gates in place, as in insertion,
# except where an input port feeds them
proc tpi::select::replaceable {net} {
  set cell [tpi::netlist::comb_driver $net]
  if {$cell < 0 || [tpi::netlist::polarity $cell] == 0} { return 0 }
  if {[tpi::netlist::cell_has dont_touch_cell $cell]} { return 0 }
  if {[tpi::insert::replaceable_master [lindex $tpi::netlist::cell_master $cell]] eq ""} { return 0 }
  set input [lindex [tpi::netlist::cell_inputs_of $cell] 0]
  expr {[lindex $tpi::netlist::net_driver $input 0] ne "-1"}
}

proc tpi::select::slack_refusal {net kind} {
  variable settings
  if {[catch {tpi::timing::site_refusal $settings [tpi::netlist::name $net] $kind [replaceable $net]} detail]} {
    return "no timing for the site: $detail"
  }
  return $detail
}

# enhanced CRF lists by level k, best first
proc tpi::select::rank {taken} {
  variable crf_levels
  variable banned
  upvar 0 tpi::cop::C C
  upvar 0 tpi::cop::O O
  upvar 0 tpi::cop::Cbar Cbar
  upvar 0 tpi::cop::Obar Obar
  set count [llength $C]
  set lists {}
  foreach k $crf_levels { dict set lists $k {} }
  for {set net 0} {$net < $count} {incr net} {
    if {[dict exists $taken $net]} { continue }
    set c [lindex $C $net]
    set o [lindex $O $net]
    set gc [lindex $Cbar $net]
    set go [lindex $Obar $net]
    set one [expr {($c - 1.0) / 2.0 * $gc}]
    set zero [expr {$c / 2.0 * $gc}]
    set obs [expr {($o - 1.0) * $go}]
    if {$one <= 0 && $zero <= 0 && $obs <= 0} { continue }
    set r1 [expr {2.0 * $c / ($c + 1.0)}]
    set r0 [expr {(2.0 - 2.0 * $c) / (2.0 - $c)}]
    if {[dict exists $banned [list $net c1]]} { set one 0 }
    if {[dict exists $banned [list $net c0]]} { set zero 0 }
    if {[dict exists $banned [list $net obs]]} { set obs 0 }
    foreach k $crf_levels {
      if {$one > 0} { dict lappend lists $k [list [expr {pow($r1, $k) * $one}] $net c1] }
      if {$zero > 0} { dict lappend lists $k [list [expr {pow($r0, $k) * $zero}] $net c0] }
      if {$obs > 0} { dict lappend lists $k [list [expr {pow($o, $k) * $obs}] $net obs] }
    }
  }
  dict for {k list} $lists {
    dict set lists $k [lsort -real -decreasing -index 0 $list]
  }
  return $lists
}

# Insert_Test_Points
proc tpi::select::insert_points {room taken_var {accept {}}} {
  variable settings
  variable banned
  variable counters
  variable crf_levels
  variable gain_floor
  upvar 1 $taken_var taken
  set rescore [dict get $settings rescore_count]
  set share [expr {max(1, $rescore / [llength $crf_levels])}]

  tpi::cop::gradients
  note "gradients"
  set lists [rank $taken]
  note "ranked"
  set pool [dict create]
  foreach k $crf_levels {
    set found 0
    set seen 0
    foreach entry [dict get $lists $k] {
      lassign $entry crf net kind
      if {[dict exists $pool [list $net $kind]]} { continue }
      if {[incr seen] > 5 * $share} { break }
      set refusal [structural_refusal $net $kind]
      if {[llength $refusal]} {
        refuse $net $kind {*}$refusal
        continue
      }
      dict set pool [list $net $kind] $crf
      if {[incr found] >= $share} { break }
    }
  }

  note "pooled [dict size $pool]"
  prefetch [lmap key [dict keys $pool] { gain_key {*}$key }] [dict keys $pool]
  set scored {}
  dict for {key crf} $pool {
    lassign $key net kind
    lappend scored [list [gain $net $kind] $net $kind]
  }
  note "rescored"

  # A gain scored before a later commit moved its region is scored again and
  # goes back into the order, so every point is taken at its exact gain. A
  # round takes at most a quarter of its pool, after which the gradients are
  # stale enough to warrant a new ranking.
  set cap [expr {min($room, max(1, [dict size $pool] / 4))}]
  set chosen {}
  while {[llength $chosen] < $cap && [llength $scored]} {
    set scored [by_value $scored -decreasing]
    lassign [lindex $scored 0] gain net kind
    if {![gain_current $net $kind]} {
      set scored [measured refresh {refresh $scored gain_current gain gain_key}]
      continue
    }
    set scored [lrange $scored 1 end]
    if {$gain <= $gain_floor} {
      refuse $net $kind NOGAIN [format "exact gain %.3g faults" $gain]
      continue
    }
    set detail [measured slack {site_slack $net $kind}]
    if {$detail ne ""} {
      refuse $net $kind SLACK $detail
      continue
    }
    if {$accept ne "" && ![{*}$accept $net $kind $gain]} {
      refuse $net $kind BUDGET [format "no TP-FF with room for a gain of %.3g faults" $gain]
      dict set banned [list $net $kind] 1
      continue
    }
    measured apply {apply_point $net $kind}
    dict set taken $net 1
    lappend chosen [list $net $kind $gain]
  }
  note [format "committed %d (%.1f s refresh, %.1f s slack, %.1f s slack beside rescoring, %.1f s apply)" [llength $chosen] \
          [expr {[dict_get $counters refresh] / 1e6}] [expr {[dict_get $counters slack] / 1e6}] \
          [expr {[dict_get $counters overlap] / 1e6}] [expr {[dict_get $counters apply] / 1e6}]]
  if {[llength $chosen]} { sweep }
  note "swept"
  return $chosen
}

# Scores the stale head of an ordered list {score net kind} again, alone, so
# that the takes are those of a single process. Where rescoring processes
# run, the next stale entries are tried in the same batch and kept aside
# until the model changes, since putting them into the order at once would
# let the number of processes decide what is taken.
proc tpi::select::refresh {entries is_current score key} {
  variable spare
  lassign [lindex $entries 0] - net kind
  set head [$key $net $kind]
  set width [tpi::workers::count]
  if {$width >= 2 && ![dict exists $spare $head]} {
    set batch [list $head]
    foreach entry [lrange $entries 1 end] {
      if {[llength $batch] >= $width} { break }
      lassign $entry - other other_kind
      set trial [$key $other $other_kind]
      if {![$is_current $other $other_kind] && ![dict exists $spare $trial]} { lappend batch $trial }
    }
    speculate $batch [lmap entry $entries { lrange $entry 1 2 }]
  }
  lset entries 0 0 [$score $net $kind]
  return $entries
}

proc tpi::select::speculate {keys ahead} {
  variable spare
  variable counters
  set start [clock microseconds]
  tpi::workers::send $keys
  overlap $ahead
  foreach entry [tpi::workers::collect] {
    lassign $entry trial result
    dict set spare $trial $result
  }
  dict incr counters rescored [llength $keys]
  dict incr counters microseconds [expr {[clock microseconds] - $start}]
}

# actual cost addition of removing each point on its own
proc tpi::select::additions {points} {
  prefetch [lmap point $points { addition_key {*}[lrange $point 0 1] }]
  set result {}
  foreach point $points {
    lassign $point net kind
    lappend result [list [addition $net $kind] $net $kind]
  }
  return $result
}

proc tpi::select::remove_point {net kind} {
  set operation [addition_key $net $kind]
  replay [list change {*}$operation]
  set result [tpi::cop::change {*}$operation]
  set tpi::cop::undo {}
  committed [lindex $result 1]
}

proc tpi::select::apply_point {net kind {value 1.0}} {
  set operation [expr {$kind eq "obs" ? [list $net obs $value] : [list $net control $kind]}]
  replay [list change {*}$operation]
  set result [tpi::cop::change {*}$operation]
  set tpi::cop::undo {}
  committed [lindex $result 1]
  return [lindex $result 0]
}

# the model with exactly these points, from one full sweep
proc tpi::select::reset_points {points} {
  variable cache {}
  replay [list reset $points]
  tpi::cop::reset $points
}

# every change of the model goes to the rescoring processes and voids the
# spare trials
proc tpi::select::replay {operation} {
  variable spare {}
  tpi::workers::record $operation
}

proc tpi::select::sweep {} {
  replay sweep
  tpi::cop::sweep
}

# trials of keys {net kind value} whose results are not current, in parallel
# where rescoring processes run
proc tpi::select::prefetch {keys {ahead {}}} {
  variable cache
  variable epoch
  variable counters
  set missing {}
  foreach key $keys {
    if {![current $key] && $key ni $missing} { lappend missing $key }
  }
  if {[llength $missing] < 2 || [tpi::workers::count] == 0} { return }
  set start [clock microseconds]
  tpi::workers::send $missing
  overlap $ahead
  foreach entry [tpi::workers::collect] {
    lassign $entry key result
    dict set cache $key [list $epoch $result]
  }
  dict incr counters rescored [llength $missing]
  dict incr counters microseconds [expr {[clock microseconds] - $start}]
}

# The timer runs only in this process, so the slack of the candidates
# {net kind} most likely to be taken next is found while the rescoring
# processes work, until they have answered.
proc tpi::select::overlap {candidates} {
  variable slack_results
  variable counters
  set start [clock microseconds]
  set open {}
  foreach candidate $candidates {
    if {![dict exists $slack_results $candidate]} { lappend open $candidate }
  }
  tpi::timing::remember_drivers [lsort -unique [lmap candidate $open { tpi::netlist::name [lindex $candidate 0] }]]
  foreach candidate $open {
    if {[tpi::workers::ready]} { break }
    site_slack {*}$candidate
  }
  dict incr counters overlap [expr {[clock microseconds] - $start}]
}

proc tpi::select::site_slack {net kind} {
  variable slack_results
  set key [list $net $kind]
  if {![dict exists $slack_results $key]} {
    dict set slack_results $key [slack_refusal $net $kind]
  }
  return [dict get $slack_results $key]
}

proc tpi::select::gain_key {net kind} {
  expr {$kind eq "obs" ? [list $net obs 1.0] : [list $net control $kind]}
}

proc tpi::select::addition_key {net kind} {
  expr {$kind eq "obs" ? [list $net obs ""] : [list $net control ""]}
}

# Remove_Test_Points, cheapest first, each at its exact addition
proc tpi::select::remove_points {limit points_var taken_var} {
  upvar 1 $points_var points $taken_var taken
  set ranked [additions $points]
  set removed {}
  while {[llength $removed] < $limit && [llength $ranked]} {
    set ranked [by_value $ranked -increasing]
    lassign [lindex $ranked 0] delta net kind
    if {![addition_current $net $kind]} {
      set ranked [refresh $ranked addition_current addition addition_key]
      continue
    }
    set ranked [lrange $ranked 1 end]
    remove_point $net $kind
    dict unset taken $net
    lappend removed [list $net $kind]
  }
  set kept {}
  foreach point $points {
    if {[lsearch -exact $removed [lrange $point 0 1]] < 0} { lappend kept $point }
  }
  set points $kept
  if {[llength $removed]} { sweep }
  return $removed
}

# cones: nets and capture slots of the flops reached
proc tpi::select::fanout_cone {net} {
  upvar 0 tpi::netlist::net_loads loads
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_outputs outputs
  upvar 0 tpi::netlist::cell_master master
  set nets [dict create $net 1]
  set slots {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach current $queue {
      foreach load [lindex $loads $current] {
        lassign $load cell pin
        if {$cell < 0} { continue }
        switch -- [lindex $kind $cell] {
          comb {
            foreach out [lindex $outputs $cell] {
              if {$out >= 0 && ![dict exists $nets $out]} {
                dict set nets $out 1
                lappend next $out
              }
            }
          }
          flop {
            set info [tpi::liberty::cell_info [lindex $master $cell]]
            if {$pin eq [dict get $info data]} { lappend slots $tpi::netlist::slot_of($cell) }
          }
        }
      }
    }
    set queue $next
  }
  return [list $nets [lsort -unique -integer $slots]]
}

proc tpi::select::fanin_cone {net} {
  upvar 0 tpi::netlist::net_driver driver
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_inputs inputs
  set nets [dict create $net 1]
  set slots {}
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach current $queue {
      set source [lindex $driver $current 0]
      if {$source eq "" || $source < 0} { continue }
      switch -- [lindex $kind $source] {
        comb {
          foreach input [lindex $inputs $source] {
            if {![dict exists $nets $input]} {
              dict set nets $input 1
              lappend next $input
            }
          }
        }
        flop { lappend slots $tpi::netlist::slot_of($source) }
      }
    }
    set queue $next
  }
  return [list $nets [lsort -unique -integer $slots]]
}

proc tpi::select::disjoint {a b} {
  if {[dict size $a] > [dict size $b]} { lassign [list $b $a] a b }
  foreach key [dict keys $a] {
    if {[dict exists $b $key]} { return 0 }
  }
  return 1
}

# TP-FF clock and edge of a point
proc tpi::select::point_slot {kind out in} {
  variable settings
  set order [dict get $settings capture_order]
  set fallback [expr {2 * [lsearch -exact $order [dict get $settings scan_clock]]}]
  set outs [lindex $out 1]
  set ins [lindex $in 1]
  if {[llength $outs]} { return [lindex $outs end] }
  if {$kind eq "obs" && [llength $ins]} { return [lindex $ins end] }
  return $fallback
}

# sharing under the budget
proc tpi::select::share {ordered budget} {
  set groups {}
  foreach point $ordered {
    lassign $point net kind gain
    if {![fit groups $net $kind $gain $budget]} {
      refuse $net $kind BUDGET [format "no TP-FF left for a gain of %.3g faults" $gain]
    }
  }
  return $groups
}

# places a point in the first TP-FF whose rules it meets, or in a new one
# while the budget allows
proc tpi::select::fit {groups_var net kind gain budget} {
  variable observe_width
  variable control_width
  upvar 1 $groups_var groups
  set out [fanout_cone $net]
  set in [expr {$kind eq "obs" ? [fanin_cone $net] : [list {} {}]}]
  set slot [point_slot $kind $out $in]

  # an observation point is judged by its fan-in cone, a control point by its
  # fan-out cone, against the cones of every point of the TP-FF
  if {$kind eq "obs"} {
    set role observe
    set width $observe_width
    set cone [lindex $in 0]
    set entry [list $net $gain]
  } else {
    set role control
    set width $control_width
    set cone [lindex $out 0]
    set entry [list $net $kind $gain]
  }

  set placed -1
  set index 0
  foreach group $groups {
    if {[dict get $group slot] == $slot && [llength [dict get $group $role]] < $width} {
      set fits 1
      foreach other [concat [dict get $group observe_cones] [dict get $group control_cones]] {
        if {![disjoint $cone $other]} { set fits 0; break }
      }
      if {$fits} { set placed $index; break }
    }
    incr index
  }
  if {$placed < 0} {
    if {[llength $groups] >= $budget} { return 0 }
    lappend groups [dict create slot $slot control {} observe {} control_cones {} observe_cones {}]
    set placed [expr {[llength $groups] - 1}]
  }
  set group [lindex $groups $placed]
  dict lappend group $role $entry
  dict lappend group ${role}_cones $cone
  lset groups $placed $group
  return 1
}

# The packed points are what the sharing rules keep of a larger solution, so
# the model is rebuilt with them alone and further points are chosen that fit
# the room left in the TP-FFs.
proc tpi::select::refill {groups budget} {
  variable refill_groups
  variable observe_width
  variable control_width
  set model {}
  set taken [dict create]
  foreach group $groups {
    foreach entry [dict get $group control] {
      lassign $entry net kind
      lappend model [list $net $kind]
      dict set taken $net 1
    }
    foreach entry [dict get $group observe] {
      set net [lindex $entry 0]
      lappend model [list $net obs 1.0]
      dict set taken $net 1
    }
  }
  reset_points $model
  set refill_groups $groups
  set room [expr {$budget * ($observe_width + $control_width)}]
  set added 0
  while {$added < $room} {
    set chosen [insert_points [expr {$room - $added}] taken [list tpi::select::fit_refill $budget]]
    if {[llength $chosen] == 0} { break }
    incr added [llength $chosen]
    note [format "refilled %d, U %.1f" $added [tpi::cop::total]]
  }
  return $refill_groups
}

proc tpi::select::fit_refill {budget net kind gain} {
  variable refill_groups
  variable refused
  if {![fit refill_groups $net $kind $gain $budget]} { return 0 }
  dict unset refused [list $net $kind]
  return 1
}

# compactor of an observing group and the observability each tap keeps
proc tpi::select::compactor {nets} {
  variable threshold
  upvar 0 tpi::cop::C C
  if {[llength $nets] == 0} { return [list none {}] }
  if {[llength $nets] == 1} { return [list none [list [lindex $nets 0] 1.0]] }
  if {[llength $nets] == 2} {
    lassign $nets a b
    set ca [lindex $C $a]
    set cb [lindex $C $b]
    if {$ca > 1.0 - $threshold && $cb > 1.0 - $threshold} {
      return [list nand [list $a $cb $b $ca]]
    }
    if {$ca < $threshold && $cb < $threshold} {
      return [list nor [list $a [expr {1.0 - $cb}] $b [expr {1.0 - $ca}]]]
    }
  }
  set taps {}
  foreach net $nets { lappend taps $net 1.0 }
  return [list xor $taps]
}

proc tpi::select::next_tpff_index {} {
  set highest -1
  foreach name $tpi::netlist::cell_name {
    if {[regexp {^tpi_ff_(\d+)$} $name -> number] && $number > $highest} { set highest $number }
  }
  return [expr {$highest + 1}]
}

# The tool's own estimate of random-pattern-resistant faults on the final
# model. The structural classes come from tpi::classes on the written netlist.
proc tpi::select::untestable {} {
  upvar 0 tpi::cop::C C
  upvar 0 tpi::cop::Cpre Cpre
  upvar 0 tpi::cop::Opre Opre
  upvar 0 tpi::cop::pinO pinO
  upvar 0 tpi::cop::comb_loads comb_loads
  upvar 0 tpi::cop::endpoint_loads endpoint_loads
  upvar 0 tpi::cop::patterns patterns
  upvar 0 tpi::netlist::value value
  set resistant 0.0
  set count [llength $C]
  for {set net 0} {$net < $count} {incr net} {
    if {[tpi::netlist::has clock $net] || ![lindex $tpi::cop::counted $net]} { continue }

    # collapsed faults of the net as {stuck weight observability controllability}
    lassign [lindex $tpi::cop::stem_keep $net] w0 w1
    set c [lindex $Cpre $net]
    set o [lindex $Opre $net]
    set faults [list [list 0 $w0 $o $c] [list 1 $w1 $o $c]]
    set branches [lindex $comb_loads $net]
    set ends [lindex $endpoint_loads $net]
    if {[llength $branches] + [llength $ends] + [info exists tpi::cop::observe($net)] > 1} {
      set c [lindex $C $net]
      foreach load $branches {
        lassign $load cell index
        lassign [lindex $tpi::cop::pin_keep $cell $index] w0 w1
        set o [lindex $pinO $cell $index]
        lappend faults [list 0 $w0 $o $c] [list 1 $w1 $o $c]
      }
      foreach o $ends { lappend faults [list 0 1.0 $o $c] [list 1 1.0 $o $c] }
    }

    # a control point in the fan-in makes a held net random again
    set constant [expr {[info exists value($net)] && $value($net) in {0 1} &&
                        [lindex $Cpre $net] == $value($net) ? $value($net) : ""}]
    foreach fault $faults {
      lassign $fault stuck weight o c
      if {$weight == 0.0 || $o <= 0.0 || ($constant ne "" && $stuck == $constant)} { continue }
      set p [expr {$stuck == 0 ? $c * $o : (1.0 - $c) * $o}]
      set resistant [expr {$resistant + $weight * pow(1.0 - $p, $patterns)}]
    }
  }
  return [list [list class resistant faults [expr {round($resistant)}]]]
}

proc tpi::select::run {settings_dict} {
  try {
    return [choose $settings_dict]
  } finally {
    tpi::workers::stop
  }
}

proc tpi::select::choose {settings_dict} {
  variable settings $settings_dict
  variable refused {}
  variable banned {}
  variable cache {}
  variable spare {}
  variable structural {}
  variable counters {}
  variable slack_results {}
  variable changed_at
  array unset changed_at
  variable observe_width
  upvar 0 settings config
  variable started [clock milliseconds]

  tpi::mark model
  tpi::cop::init $config
  set functional [tpi::netlist::functional_flops]
  set budget [expr {$functional / [dict get $config tpff_ratio]}]
  set before [tpi::cop::total]
  set result [dict create points {} tpffs {} refused {} untestable {} \
                estimate [dict create before [expr {round($before)}] after [expr {round($before)}]] \
                functional_flops $functional budget $budget]
  if {$budget == 0} {
    dict set result untestable [untestable]
    return $result
  }

  note "[tpi::workers::start [dict get $config threads] [tpi::scratch]] rescoring processes"

  # initial solution
  tpi::mark initial
  set target [expr {$budget * [dict get $config points_per_tpff]}]
  set points {}
  set taken [dict create]
  note [format "budget %d TP-FFs, target %d points, U %.1f" $budget $target $before]
  while {[llength $points] < $target} {
    set added [insert_points [expr {$target - [llength $points]}] taken]
    if {[llength $added] == 0} { break }
    lappend points {*}$added
    note [format "inserted %d, %d points, U %.1f" [llength $added] [llength $points] [tpi::cop::total]]
  }

  # accelerated iterative improvement
  tpi::mark exchange
  set exchange [expr {max(1, [llength $points] / 4)}]
  for {set round 0} {$round < [dict get $config exchange_rounds] && $exchange > 0 && [llength $points]} {incr round} {
    set cost [tpi::cop::total]
    set removed [remove_points $exchange points taken]
    if {[llength $removed] == 0} { break }
    set inserted {}
    while {[llength $inserted] < [llength $removed]} {
      set added [insert_points [expr {[llength $removed] - [llength $inserted]}] taken]
      if {[llength $added] == 0} { break }
      lappend inserted {*}$added
    }
    lappend points {*}$inserted
    set same 0
    foreach point $inserted {
      if {[lsearch -exact $removed [lrange $point 0 1]] >= 0} { incr same }
    }
    set exchange [expr {$exchange - max(1, $same)}]
    note [format "exchange round %d: removed %d, inserted %d, U %.1f" $round [llength $removed] [llength $inserted] [tpi::cop::total]]
    if {[tpi::cop::total] >= $cost - 1e-9} { set exchange 0 }
  }

  # priority: order by addition, then by the gain of each in that order
  note "ordering"
  tpi::mark ordering
  set ranked [lsort -real -decreasing -index 0 [additions $points]]
  reset_points {}
  set ordered {}
  foreach entry $ranked {
    lassign $entry - net kind
    set delta [apply_point $net $kind]
    lappend ordered [list $net $kind [expr {-$delta}]]
  }
  set ordered [lsort -real -decreasing -index 2 $ordered]

  # sharing and the budget, then the final model with compactor effects
  reset_points {}
  note "sharing"
  tpi::mark sharing
  set groups [share $ordered $budget]
  note "refill"
  tpi::mark refill
  set groups [refill $groups $budget]
  note "final model"
  tpi::mark final_model
  set index [next_tpff_index]
  set points {}
  set tpffs {}
  set model {}
  set order [dict get $config capture_order]
  foreach group $groups {
    set name tpi_ff_$index
    incr index
    set slot [dict get $group slot]
    set tpff [dict create name $name clock [lindex $order [expr {$slot / 2}]] \
                edge [expr {$slot % 2 ? "fall" : "rise"}] control0 {} control1 {} observe {} compactor none]
    foreach entry [dict get $group control] {
      lassign $entry net kind gain
      dict lappend tpff [expr {$kind eq "c0" ? "control0" : "control1"}] [tpi::netlist::name $net]
      lappend points [dict create net [tpi::netlist::name $net] kind $kind gain $gain tpff $name]
      lappend model [list $net $kind]
    }
    set taps [lmap entry [dict get $group observe] { lindex $entry 0 }]
    lassign [compactor $taps] type observability
    dict set tpff compactor $type
    foreach entry [dict get $group observe] {
      lassign $entry net gain
      dict lappend tpff observe [tpi::netlist::name $net]
      lappend points [dict create net [tpi::netlist::name $net] kind obs gain $gain tpff $name]
    }
    foreach {net value} $observability { lappend model [list $net obs $value] }
    lappend tpffs $tpff
  }
  reset_points $model

  dict set result points $points
  dict set result tpffs $tpffs
  dict set result refused [dict values $refused]
  dict set result estimate [dict create before [expr {round($before)}] after [expr {round([tpi::cop::total])}]]
  note "untestable classes"
  tpi::mark untestable
  dict set result untestable [untestable]
  note [format "rescored %d, reused %d, %.1f s in rescoring" [dict_get $counters rescored] \
          [dict_get $counters reused] [expr {[dict_get $counters microseconds] / 1e6}]]
  return $result
}

proc tpi::select::dict_get {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}
