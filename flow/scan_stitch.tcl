# stock scan stitching: placement-ordered chains inside each clock and edge
# This stands in for execute_dft_plan, which on asap7 put the rising and
# falling flops of a clock in one chain, made one chain per clock whatever the
# chain count, and added no lockup latch. Like the stock tool, it adds no
# lockup latch and does not look at shift hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port and inversion reaching a clock pin, through buffers, inverters and gates
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# the flop behind a D pin, through buffers and inverters
proc launching_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# group scan flops by clock and edge
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 911 "no clock port reaches [$inst getName]"
  }
  lassign $source clock inverted
  set falling [expr {($edge eq "L") != $inverted}]
  set domain ${clock}_[expr {$falling ? "fall" : "rise"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $domain [list $inst $x $y]
  dict set domain_of [$inst getName] $domain
}
set domain_names [lsort [dict keys $domains]]

# segments in snake order over strips of the core
set strip 10.0
set segments [dict create]
foreach domain $domain_names {
  set keyed {}
  foreach entry [dict get $domains $domain] {
    lassign $entry inst x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  dict set segments $domain [lmap entry $keyed {lindex $entry 2}]
}

# one group a clock and edge, or one a clock with its falling flops ahead of
# its rising ones where there are fewer chains than clocks and edges
set groups [dict create]
if {$chain_count >= [llength $domain_names]} {
  set groups $segments
} else {
  foreach domain $domain_names {
    regexp {^(.*)_(rise|fall)$} $domain -> clock edge
    dict set groups $clock [list]
  }
  foreach edge {fall rise} {
    foreach domain $domain_names {
      regexp {^(.*)_(rise|fall)$} $domain -> clock domain_edge
      if {$domain_edge eq $edge} {
        dict set groups $clock [concat [dict get $groups $clock] [dict get $segments $domain]]
      }
    }
  }
}
set group_names [lsort [dict keys $groups]]
if {$chain_count < [llength $group_names]} {
  utl::error FLW 912 "$chain_count chains cannot keep [llength $group_names] clocks apart"
}

# chains per group, so that the longest chain is as short as it can be
set shares [dict create]
foreach group $group_names {
  dict set shares $group 1
}
for {set spare [expr {$chain_count - [llength $group_names]}]} {$spare > 0} {incr spare -1} {
  set worst ""
  set worst_length -1
  foreach group $group_names {
    set size [llength [dict get $groups $group]]
    set length [expr {($size + [dict get $shares $group] - 1) / [dict get $shares $group]}]
    if {$length > $worst_length} {
      set worst $group
      set worst_length $length
    }
  }
  dict incr shares $worst
}

# contiguous slices of each group
set chains {}
foreach group $group_names {
  set ordered [dict get $groups $group]
  set size [llength $ordered]
  set share [dict get $shares $group]
  set start 0
  for {set part 0} {$part < $share} {incr part} {
    set length [expr {$size / $share + ($part < $size % $share)}]
    lappend chains [list $group [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# a chain must not end on the first stage of a synchroniser
proc first_stage {inst domain_of} {
  set source [launching_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  set from [regsub {_(rise|fall)$} [dict get $domain_of [$source getName]] ""]
  set to [regsub {_(rise|fall)$} [dict get $domain_of [$inst getName]] ""]
  expr {$from ne $to}
}

set stitched {}
foreach chain $chains {
  lassign $chain group members
  for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
    if {![first_stage [lindex $members end] $domain_of]} break
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  lappend stitched [list $group $members]
}

proc output_net {inst block} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# connect scan_in, SI to QN, and scan_out in place of its tie cell
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tdomain"
set index 0
foreach chain $stitched {
  lassign $chain group members
  set port_in [$block findBTerm "scan_in\[$index\]"]
  set port_out [$block findBTerm "scan_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    utl::error FLW 913 "scan_in or scan_out bit $index is missing"
  }
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port_in connect $net
  }
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst $block]
    puts $report "$index\t$position\t[$inst getName]\t[dict get $domain_of [$inst getName]]"
    incr position
  }

  set tied [$port_out getNet]
  $port_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $port_out connect $net
  utl::info FLW 914 "chain $index: [llength $members] flops of $group"
  incr index
}
close $report
