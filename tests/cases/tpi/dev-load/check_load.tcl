# usage: openroad -exit -no_init check_load.tcl
#   env: SETTINGS INPUT_ODB ODB REPORT RATIO PREFIX [EXPECT] [OTHER_ODB OTHER_REPORT] [NEGATIVE]
source [file join [file dirname [info script]] common.tcl]
set prefix $env(PREFIX)
set ratio $env(RATIO)
set expect [expr {[info exists env(EXPECT)] ? $env(EXPECT) : ""}]

# A cell that moved one drive up was legalised again and its wire may have
# shortened, so the load that made it move is allowed to read 15% lower now.
set tolerance 0.15

# drive index that the fan-out table starts a site gate at
proc fanout_index {count} {
  expr {$count <= 4 ? 0 : ($count <= 12 ? 1 : 2)}
}

proc outputs {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend terms $term }
  }
  return $terms
}

proc load_count {term} {
  set count 0
  foreach other [[$term getNet] getITerms] {
    if {[$other isInputSignal]} { incr count }
  }
  incr count [llength [[$term getNet] getBTerms]]
  return $count
}

# load in fF at a corner, from the timer
proc load_of {term corner} {
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { error "no timer net at [[$term getInst] getName]/[[$term getMTerm] getName]" }
  return [expr {[$net capacitance [sta::find_scene $corner] max] * 1e15}]
}

# cells the tool added or replaced: name -> role
proc edited_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set old [$::input_block findInst $name]
    if {$old ne "NULL" && [[$old getMaster] getName] eq $master} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      dict set cells $name tpff
    } elseif {[regexp {^(DHL|DLL)} $master]} {
      dict set cells $name latch
    } elseif {[dict exists $::site_cells $name]} {
      dict set cells $name site
    } else {
      dict set cells $name other
    }
  }
  return $cells
}

# index the drive starts at: the fan-out table for a site gate, else the smallest
proc start_index {inst role} {
  if {$role ne "site"} { return 0 }
  set term [lindex [outputs $inst] 0]
  return [fanout_index [load_count $term]]
}

# cells over the limit, apart from cells named by an overload row
proc over_limit {} {
  set problems {}
  dict for {name role} [edited_cells] {
    if {[dict exists $::overloaded $name]} continue
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    foreach term [outputs $inst] {
      set pin [[$term getMTerm] getName]
      foreach corner {slow fast} {
        set load [load_of $term $corner]
        set allowed [expr {$::ratio * [limit_of $corner $master $pin]}]
        if {$load > $allowed} {
          lappend problems [format "%s/%s (%s) carries %.2f fF at the %s corner, over %.2f fF" $name $pin $master $load $corner $allowed]
        }
      }
      lassign [slew_state $term] slew limit
      if {$slew > $limit} {
        lappend problems [format "%s/%s (%s) reaches a derated slew of %.1f ps, over %.1f ps" $name $pin $master $slew $limit]
      }
    }
  }
  return $problems
}

# The smaller master is put in for a moment and the wires estimated again,
# so that its slew is the timer's own. Returns 1 where it breaks the rule.
proc smaller_breaks {inst smaller} {
  set kept [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $smaller]
  estimate_parasitics -placement
  set broken 0
  foreach term [outputs $inst] {
    lassign [slew_state $term] slew limit
    if {$slew > (1 - $::tolerance) * $limit} { set broken 1 }
  }
  $inst swapMaster $kept
  estimate_parasitics -placement
  return $broken
}

# a drive above the start only where the next smaller one is over the limit
proc needless_moves {} {
  set problems {}
  dict for {name role} [edited_cells] {
    if {$role eq "latch"} continue
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [parse_master $master] function drive flavour
    set index [drive_index $function $drive]
    set start [start_index $inst $role]
    if {$index < $start} {
      lappend problems "$name is $master, below the drive its fan-out starts it at"
      continue
    }
    if {$index == $start} continue
    set smaller [master_of $function [lindex [dict get $::rows $function] [expr {$index - 1}]] $flavour]
    set needed 0
    foreach term [outputs $inst] {
      set pin [[$term getMTerm] getName]
      foreach corner {slow fast} {
        set load [load_of $term $corner]
        if {$load > (1 - $::tolerance) * $::ratio * [limit_of $corner $smaller $pin]} { set needed 1 }
      }
    }
    if {!$needed} { set needed [smaller_breaks $inst $smaller] }
    if {!$needed} {
      set term [lindex [outputs $inst] 0]
      lappend problems [format "%s is %s, but %s would carry its %.2f fF within the limit" $name $master $smaller [load_of $term slow]]
    }
  }
  return $problems
}

set settings [read_settings $env(SETTINGS)]
set limits {}
read_limits slow [dict get $settings liberty_slow]
read_limits fast [dict get $settings liberty_fast]

set original [odb::dbDatabase_create]
odb::read_db $original $env(INPUT_ODB)
set input_block [[$original getChip] getBlock]

define_corners slow fast
foreach corner {slow fast} {
  foreach path [dict get $settings liberty_$corner] { read_liberty -corner $corner $path }
}
read_db $env(ODB)
set block [ord::get_db_block]
source $env(PLATFORM)/setRC.tcl
estimate_parasitics -placement

set report [read_text $env(REPORT)]
set points [section $report points]
set refused [section $report refused]
set overloaded {}
foreach row [section $report edits] {
  if {[dict get $row edit] eq "overload"} { dict set overloaded [dict get $row object] [dict get $row detail] }
}
set site_cells {}
foreach row $points {
  if {[dict get $row kind] in {c0 c1}} { dict set site_cells [lindex [split [dict get $row cell] :] 0] 1 }
}
set cells [edited_cells]
set counts {}
dict for {name role} $cells { dict incr counts $role }
puts "# $prefix: load_ratio $ratio, edited cells by role: $counts"

check within_limit { over_limit }

check masters_of_rows {
  set problems {}
  dict for {name role} $cells {
    if {$role in {tpff latch}} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[catch {parse_master $master} parsed]} {
      lappend problems "$name: $parsed"
      continue
    }
    lassign $parsed function drive flavour
    if {[drive_index $function $drive] < 0} {
      lappend problems "$name is $master, a drive of no row"
    } elseif {$role eq "site" && $function ni $site_gates} {
      lappend problems "site gate $name is $master, not AND2, OR2, NAND2 or NOR2"
    }
    set old [$input_block findInst $name]
    if {$old ne "NULL" && ![catch {parse_master [[$old getMaster] getName]} was]} {
      set order {R L SL}
      if {[lsearch $order $flavour] < [lsearch $order [lindex $was 2]]} {
        lappend problems "$name is $master, slower than the [[$old getMaster] getName] it replaced"
      }
    }
  }
  set problems
}

check moves_only_when_over { needless_moves }

# an overload row names a cell of the tool that is still over the limit
check overload_rows {
  set problems {}
  dict for {name detail} $overloaded {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $cells $name]} {
      lappend problems "overload row for $name, which is no cell of the tool in the database"
      continue
    }
    set master [[$inst getMaster] getName]
    set over 0
    foreach term [outputs $inst] {
      set pin [[$term getMTerm] getName]
      foreach corner {slow fast} {
        if {[load_of $term $corner] > (1 - $tolerance) * $ratio * [limit_of $corner $master $pin]} { set over 1 }
      }
      lassign [slew_state $term] slew limit
      if {$slew > (1 - $tolerance) * $limit} { set over 1 }
    }
    if {!$over} { lappend problems [format "overload row for %s, which carries %.2f fF, within the limit" $name [load_of [lindex [outputs $inst] 0] slow]] }
  }
  if {"overload" in $expect && ![dict size $overloaded]} {
    lappend problems "no overload row at load_ratio $ratio, so no scan-out buffer was seen over the limit"
  }
  set problems
}

check load_rows_not_points {
  set problems {}
  set taken {}
  foreach row $points { dict set taken "[dict get $row site] [dict get $row kind]" 1 }
  set count 0
  foreach row $refused {
    if {[dict get $row reason] ne "LOAD"} continue
    incr count
    if {[dict exists $taken "[dict get $row site] [dict get $row kind]"]} {
      lappend problems "[dict get $row kind] point on [dict get $row site] is refused with LOAD and built"
    }
  }
  if {"refused" in $expect && $count == 0} {
    lappend problems "no LOAD row at load_ratio $ratio"
  }
  set problems
}

set moved {}
dict for {name role} $cells {
  if {$role in {tpff latch}} continue
  set inst [$block findInst $name]
  lassign [parse_master [[$inst getMaster] getName]] function drive
  if {[drive_index $function $drive] > [start_index $inst $role]} {
    lappend moved [format "%s %s %.1f fF" $name [[$inst getMaster] getName] [load_of [lindex [outputs $inst] 0] slow]]
  }
}
puts "# $prefix: moved up their row: [expr {$moved eq "" ? "none" : [join $moved {, }]}]"
foreach name [dict keys [dict filter $cells value tpff]] {
  set inst [$block findInst $name]
  foreach term [outputs $inst] {
    set pin [[$term getMTerm] getName]
    puts [format "# %s: TP-FF %s/%s carries %.2f fF, %.0f%% of its max_capacitance (slow)" $prefix $name $pin \
      [load_of $term slow] [expr {100 * [load_of $term slow] / [limit_of slow [[$inst getMaster] getName] $pin]}]]
  }
}

if {"moved" in $expect} {
  check rule_exercised {
    expr {[llength $moved] ? "" : [list "no cell moved up its row at load_ratio $ratio, so the case shows nothing"]}
  }
}

# lockup latches keep the master of their setting, apart from the flavour
check latch_masters {
  set problems {}
  set wanted [lmap key {lockup_high lockup_low} {
    regsub {_ASAP7_75t_(R|L|SL)$} [expr {[dict exists $settings $key] ? [dict get $settings $key] : [dict get {lockup_high DHLx1_ASAP7_75t_R lockup_low DLLx1_ASAP7_75t_R} $key]}] {}
  }]
  dict for {name role} $cells {
    if {$role ne "latch"} continue
    regsub {_ASAP7_75t_(R|L|SL)$} [[[$block findInst $name] getMaster] getName] {} base
    if {$base ni $wanted} { lappend problems "lockup latch $name is $base, not one of $wanted" }
  }
  set problems
}

# A latch over the rule drives its link through a buffer beside it, named by
# an isolate row: the buffer's input is the latch's only load.
set latch_buffers {}
foreach row [section $report edits] {
  if {[dict get $row edit] ne "isolate" || ![regexp {^(\S+)/Q$} [dict get $row object] -> latch]} continue
  dict set latch_buffers $latch [lindex [dict get $row detail] 0]
}
check latch_buffer_rows {
  set problems {}
  dict for {latch buffer} $latch_buffers {
    set inst [$block findInst $latch]
    set cell [$block findInst $buffer]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      lappend problems "isolate row for $latch/Q names $buffer, and one of them is not in the database"
      continue
    }
    set net [[$inst findITerm Q] getNet]
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]} }]
    if {$loads ne [list $buffer/A] || [llength [$net getBTerms]]} {
      lappend problems "$latch/Q drives [join $loads {, }], not $buffer/A alone"
    }
  }
  if {"buffered" in $expect && ![dict size $latch_buffers]} {
    lappend problems "no lockup latch was buffered at load_ratio $ratio, so the case shows nothing"
  }
  set problems
}

if {"tpff" in $expect} {
  check tpff_moved {
    set grown {}
    dict for {name role} $cells {
      if {$role ne "tpff"} continue
      lassign [parse_master [[[$block findInst $name] getMaster] getName]] function drive
      if {$drive ne "x1"} { lappend grown "$name $drive" }
    }
    expr {[llength $grown] ? "" : [list "no TP-FF moved above x1 at load_ratio $ratio, so the case shows nothing"]}
  }
}

# the same cells at a larger load_ratio: a moved cell keeps its name, row and flavour
if {[info exists env(OTHER_ODB)]} {
  check moves_keep_name_and_flavour {
    set problems {}
    foreach path [list $env(OTHER_ODB) $env(OTHER_REPORT)] {
      if {![file exists $path]} { error "no run at the larger ratio: $path is missing" }
    }
    set other [odb::dbDatabase_create]
    odb::read_db $other $env(OTHER_ODB)
    set other_block [[$other getChip] getBlock]
    set other_points [section [read_text $env(OTHER_REPORT)] points]
    foreach row $points {
      foreach row2 $other_points {
        if {[dict get $row2 site] ne [dict get $row site] || [dict get $row2 kind] ne [dict get $row kind]} continue
        set name [lindex [split [dict get $row cell] :] 0]
        set name2 [lindex [split [dict get $row2 cell] :] 0]
        if {$name ne $name2} { lappend problems "[dict get $row kind] point on [dict get $row site] is built by $name here, by $name2 at the larger ratio" }
      }
    }
    set differ 0
    dict for {name role} $cells {
      if {$role in {tpff latch}} continue
      set inst2 [$other_block findInst $name]
      if {$inst2 eq "NULL"} continue
      lassign [parse_master [[[$block findInst $name] getMaster] getName]] function drive flavour
      lassign [parse_master [[$inst2 getMaster] getName]] function2 drive2 flavour2
      if {$function ne $function2 || $flavour ne $flavour2} {
        lappend problems "$name is ${function}x/$flavour here, ${function2}x/$flavour2 at the larger ratio"
      } elseif {[drive_index $function $drive] < [drive_index $function2 $drive2]} {
        lappend problems "$name is $drive here, larger ($drive2) at the larger ratio"
      } elseif {$drive ne $drive2} {
        incr differ
      }
    }
    if {$differ == 0} { lappend problems "no cell differs in drive between the two ratios, so nothing was seen to move" }
    set problems
  }
}

# Stand-ins for a tool without the load rule: the most loaded cell is put
# back to the smallest drive of its row, then the least loaded one is grown
# by one drive. Each check must fail on the altered database.
if {[info exists env(NEGATIVE)]} {
  set worst ""
  set worst_ratio 0
  set least ""
  set least_ratio 1e9
  dict for {name role} $cells {
    if {$role in {tpff latch} || [dict exists $overloaded $name]} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [parse_master $master] function drive flavour
    set term [lindex [outputs $inst] 0]
    set pin [[$term getMTerm] getName]
    set smallest [master_of $function [lindex [dict get $rows $function] 0] $flavour]
    set share [expr {[load_of $term slow] / ($ratio * [limit_of slow $smallest $pin])}]
    if {$share > $worst_ratio} {
      set worst $name
      set worst_ratio $share
    }
    set index [drive_index $function $drive]
    set share [expr {[load_of $term slow] / ($ratio * [limit_of slow $master $pin])}]
    if {$index == [start_index $inst $role] && $index + 1 < [llength [dict get $rows $function]] && $share < $least_ratio} {
      set least $name
      set least_ratio $share
    }
  }

  if {$worst eq "" || $worst_ratio <= 1} {
    result check_flags_undersized [list "no cell whose smallest drive would be over the limit"]
  } else {
    set inst [$block findInst $worst]
    set kept [$inst getMaster]
    lassign [parse_master [$kept getName]] function drive flavour
    $inst swapMaster [[ord::get_db] findMaster [master_of $function [lindex [dict get $rows $function] 0] $flavour]]
    estimate_parasitics -placement
    set found [over_limit]
    result check_flags_undersized [expr {[llength $found] ? "" : [list "$worst at its smallest drive passed the limit check"]}]
    $inst swapMaster $kept
  }

  if {$least eq "" || $least_ratio >= 1 - $tolerance} {
    result check_flags_oversized [list "no cell at its start drive with room to spare"]
  } else {
    set inst [$block findInst $least]
    set kept [$inst getMaster]
    lassign [parse_master [$kept getName]] function drive flavour
    set larger [lindex [dict get $rows $function] [expr {[drive_index $function $drive] + 1}]]
    $inst swapMaster [[ord::get_db] findMaster [master_of $function $larger $flavour]]
    estimate_parasitics -placement
    set found [needless_moves]
    result check_flags_oversized [expr {[llength $found] ? "" : [list "$least one drive up passed the moves check"]}]
    $inst swapMaster $kept
  }
}

# Stand-in for a tool that leaves latches unbuffered: each buffer's loads go
# back to its latch, and the limit check must then fail on the latch.
if {[info exists env(LATCH_NEGATIVE)]} {
  if {![dict size $latch_buffers]} {
    result check_flags_unbuffered_latch [list "no buffered latch to take the buffer from"]
  } else {
    dict for {latch buffer} $latch_buffers {
      set cell [$block findInst $buffer]
      set out [[$cell findITerm Y] getNet]
      set in [[$cell findITerm A] getNet]
      foreach term [$out getITerms] {
        if {[$term isInputSignal]} { $term disconnect; $term connect $in }
      }
      foreach bterm [$out getBTerms] { $bterm disconnect; $bterm connect $in }
      odb::dbInst_destroy $cell
    }
    estimate_parasitics -placement
    set found [lsearch -all -inline -regexp [over_limit] {^tpi_lockup_}]
    result check_flags_unbuffered_latch [expr {[llength $found] ? "" : [list "the latches without their buffers passed the limit check"]}]
  }
}

puts "# $prefix load checks done, $failures failed"
exit [expr {$failures > 0}]
