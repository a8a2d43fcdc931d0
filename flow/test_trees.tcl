# scan_en and test_mode trees of a placed start, then the same checks on
# planted faults made in memory
# env: START_ODB, START_SETTINGS
source [file join [file dirname [info script]] start_session.tcl]
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

set buffer_masters [dict create]
proc is_buffer {master} {
  global buffer_masters
  if {![dict exists $buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set buffer_masters $master [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return [dict get $buffer_masters $master]
}

# nets reached from a port through buffers, and the buffers
proc tree {port} {
  global block
  set queue [list [[$block findBTerm $port] getNet]]
  set nets [dict create]
  set buffers 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_buffer [[$inst getMaster] getName]]} {
        continue
      }
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $buffers]
}

# each check returns its problems, or an empty first item and a summary
proc port_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
    return [list "$port drives [llength $loads] pins and [expr {[llength [$net getBTerms]] - 1}] other ports"]
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {![is_buffer [$master getName]]} {
    return [list "$port drives [$master getName], not a buffer"]
  }
  return [list "" "$port drives one [$master getName]"]
}

proc tree_capacitance {port} {
  lassign [tree $port] nets buffers
  set problems {}
  set checked 0
  set worst 0.0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getName]
      }
    }
    if {$driver eq ""} {
      continue
    }
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net [get_nets $name]
    set report [sta::redirect_string_end]
    if {![regexp {Pin (\S+) [\^v]\s+max capacitance\s+([-0-9.]+)\s+capacitance\s+([-0-9.]+)} $report -> pin limit load]} {
      lappend problems "no capacitance check of $driver on $name: [string trim $report]"
      continue
    }
    incr checked
    set worst [expr {max($worst, $load / $limit)}]
    if {$load > $limit} {
      lappend problems "$pin drives $load fF, more than its limit of $limit fF"
    }
  }
  if {!$checked} {
    lappend problems "no buffer-driven net in the $port tree"
  }
  if {[llength $problems]} {
    return $problems
  }
  return [list "" [format "%d nets of %d buffers, the fullest at %.0f%% of its limit" $checked $buffers [expr {100 * $worst}]]]
}

proc scan_enables {} {
  global block
  lassign [tree scan_en] nets buffers
  set problems {}
  set pins 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    incr pins
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $nets [$net getName]]} {
      lappend problems "[$inst getName]/SE is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  if {!$pins} {
    lappend problems "no scan flop"
  }
  if {[llength $problems]} {
    return $problems
  }
  return [list "" "$pins SE pins on [dict size $nets] nets of the scan_en tree"]
}

proc report {name problems} {
  if {[lindex $problems 0] eq ""} {
    puts "PASS $name: [lindex $problems 1]"
  } else {
    set more [expr {[llength $problems] - 3}]
    puts "FAIL $name: [join [lrange $problems 0 2] {; }][expr {$more > 0 ? "; and $more more" : ""}]"
  }
}

# the start
foreach port {scan_en test_mode} {
  report trees.${port}_port [port_buffer $port]
  report trees.${port}_capacitance [tree_capacitance $port]
}
report trees.scan_enables [scan_enables]

# planted faults, each of which its check must find
proc planted {name problems} {
  if {[lindex $problems 0] eq ""} {
    puts "FAIL trees.planted_$name: passed, [lindex $problems 1]"
  } else {
    puts "PASS trees.planted_$name: [lindex $problems 0]"
  }
}
proc restore {pins} {
  foreach {iterm net} $pins {
    $iterm connect $net
  }
}

# one SE pin on the test_mode port
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "FAIL trees.planted: no scan flop to plant on"
  exit
}
set enable [$flop findITerm SE]
set original [list $enable [$enable getNet]]
$enable connect [[$block findBTerm test_mode] getNet]
planted se_on_test_mode [scan_enables]
planted test_mode_second_load [port_buffer test_mode]
restore $original

# every SE pin on the net of the port's buffer, a tree of one net
set first [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set trunk ""
foreach iterm [$first getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk [$iterm getNet]
  }
}
set original {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    lappend original $enable [$enable getNet]
    $enable connect $trunk
  }
}
estimate_parasitics -placement
planted one_scan_en_net [tree_capacitance scan_en]
restore $original
