# usage: openroad -exit -no_init check.tcl
#   env: SETTINGS INPUT_ODB ODB REPORT RATIO MARGIN_PS DISPLACEMENT_UM PREFIX
#        [CASES] [PROPAGATE] [BEFORE_ODB]
# CASES names the cases that the run must show: tpff latch slew flavour scan_out.
set prefix $env(PREFIX)
set ratio $env(RATIO)
set margin $env(MARGIN_PS)
set displacement $env(DISPLACEMENT_UM)
set cases [expr {[info exists env(CASES)] ? $env(CASES) : ""}]
set failures 0

proc result {name problems} {
  if {![llength $problems]} {
    puts "PASS $::prefix\_$name"
    return
  }
  set shown [lrange $problems 0 3]
  if {[llength $problems] > 4} { lappend shown "[expr {[llength $problems] - 4}] more" }
  puts "FAIL $::prefix\_$name: [join $shown {; }]"
  incr ::failures
}

proc check {name body} {
  if {[catch {uplevel #0 $body} problems]} {
    result $name [list "check stopped: $problems"]
  } else {
    result $name $problems
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc read_settings {path} {
  set interp [interp create -safe]
  set before [$interp eval {info vars}]
  $interp eval [read_text $path]
  set values {}
  foreach name [$interp eval {info vars}] {
    if {$name ni $before} { dict set values $name [$interp eval [list set $name]] }
  }
  interp delete $interp
  return $values
}

# rows of one report section as dicts; a missing section or a row of the
# wrong width stops the check
proc section {name} {
  set rows {}
  set on 0
  set found 0
  foreach line [split [read_text $::env(REPORT)] \n] {
    if {[regexp {^== (\S+) ==$} $line -> title]} {
      set on [expr {$title eq $name}]
      if {$on} {
        set found 1
        set header {}
      }
      continue
    }
    if {!$on || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} { error "unparsed $name row: $line" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  if {!$found} { error "report has no $name section" }
  return $rows
}

# max_capacitance (fF), max_transition (ps) and clock pins from the Liberty
# text itself, with each library's default_max_transition for pins that give none
proc read_limits {corner files} {
  foreach path $files {
    set pattern {capacitive_load_unit|time_unit|default_max_transition|^\s*(cell|pin) ?\(|max_capacitance|max_transition|clock : true}
    if {[string match *.gz $path]} {
      set text [exec zcat $path | grep -E $pattern]
    } else {
      set text [exec grep -E $pattern $path]
    }
    set cell ""
    set pin ""
    set default ""
    foreach line [split $text \n] {
      if {[regexp {capacitive_load_unit\s*\(\s*([^)]*)\)} $line -> unit]} {
        if {[string map {" " ""} $unit] ne "1,ff"} { error "$path gives capacitance in $unit" }
      } elseif {[regexp {time_unit\s*:\s*"?([^";]*)"?} $line -> unit]} {
        if {[string trim $unit] ne "1ps"} { error "$path gives time in $unit" }
      } elseif {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> default]} {
      } elseif {[regexp {^\s*cell ?\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
        if {$default eq ""} { error "$path gives no default_max_transition ahead of $cell" }
        dict set ::transitions $corner $cell "" $default
      } elseif {[regexp {^\s*pin ?\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {$cell eq "" || $pin eq ""} {
      } elseif {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set ::capacitances $corner $cell $pin $value
      } elseif {[regexp {max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set ::transitions $corner $cell $pin $value
      } elseif {[string match "*clock : true*" $line]} {
        dict set ::clock_pins $cell $pin 1
      }
    }
  }
}

proc max_capacitance {corner master pin} {
  if {![dict exists $::capacitances $corner $master $pin]} { error "no max_capacitance for $master/$pin at the $corner corner" }
  dict get $::capacitances $corner $master $pin
}

proc max_transition {master pin} {
  foreach key [list $pin ""] {
    if {[dict exists $::transitions slow $master $key]} { return [dict get $::transitions slow $master $key] }
  }
  error "no max_transition for $master/$pin in the slow Liberty"
}

# {function drive flavour} of an ASAP7 master
proc parse_master {master} {
  if {![regexp {^([A-Z]+[0-9]?)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
    error "master $master is not of a row"
  }
  list $function $drive $flavour
}

set rows {
  AND2 {x2 x4 x6} OR2 {x2 x4 x6} NAND2 {xp5 x1 x2} NOR2 {xp33 x1 x2}
  BUF {x2 x4 x8} XOR2 {xp5 x1 x2} AND3 {x1 x2 x4} OR3 {x1 x2 x4}
  AND4 {x1 x2} OR4 {x1 x2} NAND3 {xp33 x1 x2} NOR3 {xp33 x1 x2}
  NAND4 {xp25 xp75} NOR4 {xp25 xp75} SDFH {x1 x2 x3 x4} SDFL {x1 x2 x3 x4}
}

proc drive_index {master} {
  lassign [parse_master $master] function drive
  if {![dict exists $::rows $function]} { return -1 }
  lsearch -exact [dict get $::rows $function] $drive
}

# the master one drive down its row, or "" at the smallest
proc smaller_master {master} {
  lassign [parse_master $master] function drive flavour
  set index [drive_index $master]
  if {$index <= 0} { return "" }
  return $function[lindex [dict get $::rows $function] [expr {$index - 1}]]_ASAP7_75t_$flavour
}

proc with_flavour {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour
}

proc outputs {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend terms $term }
  }
  return $terms
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "net [$net getName] has no driver"
}

proc pin_name {term} { return [[$term getInst] getName]/[[$term getMTerm] getName] }

# Load of an output at each corner, the worst over the modes, against
# ratio of the pin's own max_capacitance, and the derated worst slew at the
# pin and its loads against their smallest max_transition:
# {load_slow limit_slow load_fast limit_fast slew slew_limit}
proc pin_state {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set name [[$term getMTerm] getName]
  set pin [get_pins [pin_name $term]]
  set net [get_nets -of_objects $pin]
  set state {}
  foreach corner {slow fast} {
    set load 0.0
    foreach mode $::modes {
      set load [expr {max($load, [$net capacitance [sta::find_scene ${mode}_$corner] max] * 1e15)}]
    }
    lappend state $load [expr {$::ratio * [max_capacitance $corner $master $name]}]
  }
  set slew 0.0
  set limit 1e30
  foreach other [concat $pin [get_pins -quiet -of_objects $net -filter "direction == input"]] {
    set value [get_property $other slew_max]
    if {![string is double -strict $value]} { error "no slew at [get_full_name $other]" }
    set slew [expr {max($slew, $value)}]
    set limit [expr {min($limit, [max_transition [get_property [get_cells -of_objects $other] ref_name] [get_property $other lib_pin_name]])}]
  }
  lappend state [expr {1.05 * $slew}] $limit
}

# what is over the rule on a cell's outputs, "" within it; tolerance widens
# each limit by that share
proc breaks {inst {tolerance 0.0}} {
  set found {}
  foreach term [outputs $inst] {
    lassign [pin_state $term] load_slow cap_slow load_fast cap_fast slew slew_limit
    set master [[$inst getMaster] getName]
    foreach corner {slow fast} load [list $load_slow $load_fast] cap [list $cap_slow $cap_fast] {
      if {$load > (1 + $tolerance) * $cap} {
        lappend found [format "%s (%s) carries %.2f fF at the %s corner, over %.2f fF" [pin_name $term] $master $load $corner $cap]
      }
    }
    if {$slew > (1 + $tolerance) * $slew_limit} {
      lappend found [format "%s (%s) reaches %.1f ps of derated slew, over %.1f ps" [pin_name $term] $master $slew $slew_limit]
    }
  }
  return $found
}

# only the slew is over the rule
proc slew_only {inst} {
  set over 0
  foreach term [outputs $inst] {
    lassign [pin_state $term] load_slow cap_slow load_fast cap_fast slew slew_limit
    if {$load_slow > $cap_slow || $load_fast > $cap_fast} { return 0 }
    if {$slew > $slew_limit} { set over 1 }
  }
  return $over
}

proc swap {inst master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "no LEF master $master" }
  $inst swapMaster $found
  estimate_parasitics -placement
}

# the rule judged with another master in place, which is then put back
proc breaks_as {inst master} {
  set kept [$inst getMaster]
  swap $inst $master
  set found [breaks $inst]
  $inst swapMaster $kept
  estimate_parasitics -placement
  return $found
}

proc slack_as {inst master} {
  set kept [$inst getMaster]
  swap $inst $master
  set slack [cell_slack $inst]
  $inst swapMaster $kept
  estimate_parasitics -placement
  return $slack
}

# worst setup slack over the scenes at a cell's signal pins, ps, the clock
# pin aside, and for a latch at its output alone
proc cell_slack {inst} {
  set master [[$inst getMaster] getName]
  set latch [regexp {^D[HL]Lx} $master]
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set name [get_property $pin lib_pin_name]
    if {[dict exists $::clock_pins $master $name]} continue
    if {$latch && [get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# flavour that a slack calls for, given the flavours whose Liberty is loaded
proc wanted_flavour {slack} {
  if {$slack < $::margin} {
    foreach flavour {SL L} { if {$flavour in $::flavours} { return $flavour } }
  } elseif {$slack < 2 * $::margin} {
    if {"L" in $::flavours} { return L }
  }
  return R
}

proc rank {flavour} { lsearch -exact {R L SL} $flavour }

# timing session
set settings [read_settings $env(SETTINGS)]
set platform $env(PLATFORM)
foreach path [dict get $settings lef] { read_lef $path }
set capacitances {}
set transitions {}
set clock_pins {}
read_limits slow [dict get $settings liberty_slow]
read_limits fast [dict get $settings liberty_fast]
set flavours {}
foreach flavour {R L SL} {
  if {[dict exists $capacitances slow SDFHx1_ASAP7_75t_$flavour]} { lappend flavours $flavour }
}
foreach path [concat [dict get $settings liberty_slow] [dict get $settings liberty_fast]] { read_liberty $path }
read_db $env(ODB)
set block [ord::get_db_block]
set modes {func shift capture}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [dict get $settings liberty_slow]
  define_scene ${mode}_fast -mode $mode -liberty [dict get $settings liberty_fast]
}
foreach mode $modes {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  read_sdc -mode $mode [dict get $settings sdc_$mode]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {[info exists env(PROPAGATE)]} { set_propagated_clock [all_clocks] }
}
source $platform/setRC.tcl
estimate_parasitics -placement

set original [odb::dbDatabase_create]
odb::read_db $original $env(INPUT_ODB)
set input_block [[$original getChip] getBlock]

# cells of the tool: its own names, and input cells that it replaced
set tpff_nets {}
foreach inst [$block getInsts] {
  if {[string match tpi_ff_* [$inst getName]]} { dict set tpff_nets [[$inst findITerm QN] getNet] 1 }
}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set old [$input_block findInst $name]
  if {$old ne "NULL"} {
    if {[[$old getMaster] getName] ne $master} { dict set cells $name site }
    continue
  }
  if {![string match tpi_* $name]} continue
  if {[string match tpi_ff_* $name]} {
    dict set cells $name tpff
  } elseif {[string match tpi_lockup_* $name]} {
    dict set cells $name latch
  } elseif {[string match tpi_scan_out_* $name]} {
    dict set cells $name scan_out
  } elseif {[string match tpi_cmp_* $name]} {
    dict set cells $name compactor
  } elseif {[string match tpi_ctl_* $name]} {
    # a control gate takes the TP-FF's QN, an inserted site gate does not
    set role site
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [dict exists $tpff_nets [$term getNet]]} { set role control }
    }
    dict set cells $name $role
  } elseif {[string match HB* $master]} {
    dict set cells $name delay
  } else {
    dict set cells $name buffer
  }
}
set counts {}
dict for {name role} $cells { dict incr counts $role }
puts "# $prefix: load_ratio $ratio, margin $margin ps, flavours $flavours, cells of the tool: $counts"

set overloaded {}
set isolated {}
check report_read {
  foreach row [section edits] {
    switch [dict get $row edit] {
      overload { dict set ::overloaded [dict get $row object] [dict get $row detail] }
      isolate {
        set buffer [lindex [dict get $row detail] 0]
        dict set ::isolated $buffer [list [dict get $row object] [lindex [dict get $row detail] 1]]
      }
    }
  }
}

check cells_found {
  expr {[dict size $cells] ? "" : [list "no cell of the tool in $env(ODB)"]}
}

# every cell of the tool within the rule, or named by an overload row
check within_rule {
  set problems {}
  dict for {name role} $cells {
    if {[dict exists $overloaded $name]} continue
    lappend problems {*}[breaks [$block findInst $name]]
  }
  set problems
}

# an overload row names a cell of the tool that is still over the rule; a
# 2% allowance covers the tool's own rounding of the figure
check overload_rows {
  set problems {}
  dict for {name detail} $overloaded {
    if {![dict exists $cells $name]} {
      lappend problems "overload row for $name, which is no cell of the tool"
    } elseif {![llength [breaks [$block findInst $name] -0.02]]} {
      lappend problems "overload row for $name, which is within the rule"
    } elseif {![regexp {[0-9]} $detail]} {
      lappend problems "overload row for $name gives no figure: $detail"
    }
  }
  set problems
}

# drives of the rows, flavours as slack calls for them
check masters_of_rows {
  set problems {}
  dict for {name role} $cells {
    if {$role in {latch delay}} continue
    set master [[[$block findInst $name] getMaster] getName]
    if {[catch {drive_index $master} index] || $index < 0} {
      lappend problems "$name is $master, a drive of no row"
    }
  }
  set problems
}

check flavour_for_slack {
  set problems {}
  set lowest {}
  dict for {name role} $cells {
    set slack [cell_slack [$block findInst $name]]
    if {![dict exists $lowest $role] || $slack < [lindex [dict get $lowest $role] 1]} { dict set lowest $role [list $name [format %.1f $slack]] }
  }
  puts "# $prefix: lowest setup slack by role, ps: $lowest"
  dict for {name role} $cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
    set slack [cell_slack $inst]
    set wanted [wanted_flavour $slack]
    if {[rank $flavour] < [rank $wanted]} {
      lappend problems [format "%s (%s) has %.1f ps of setup slack, which calls for %sVT" $name $master $slack $wanted]
    }
    set old [$input_block findInst $name]
    if {$old ne "NULL" && [regexp {_ASAP7_75t_(R|L|SL)$} [[$old getMaster] getName] -> was] && [rank $flavour] < [rank $was]} {
      lappend problems "$name is $master, slower than the [[$old getMaster] getName] that it replaced"
    }
  }
  set problems
}

# lockup latches keep their master, flavour aside
check latch_masters {
  set problems {}
  set wanted {}
  foreach key {lockup_high lockup_low} default {DHLx1_ASAP7_75t_R DLLx1_ASAP7_75t_R} {
    lappend wanted [with_flavour [expr {[dict exists $settings $key] ? [dict get $settings $key] : $default}] R]
  }
  dict for {name role} $cells {
    if {$role ne "latch"} continue
    set master [[[$block findInst $name] getMaster] getName]
    if {[with_flavour $master R] ni $wanted} { lappend problems "$name is $master, not one of $wanted" }
  }
  set problems
}

# A latch over the rule drives its link through a buffer of the BUF row
# beside it, which is the latch's only load and is named by an isolate row.
proc manhattan_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / [$::block getDbUnitsPerMicron]}
}

proc latch_buffer {latch} {
  set net [[$latch findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads [$term getInst] }
  }
  if {[llength $loads] != 1} { return "" }
  set buffer [lindex $loads 0]
  if {![dict exists $::cells [$buffer getName]] || ![string match BUFx* [[$buffer getMaster] getName]]} { return "" }
  return $buffer
}

check latch_buffers {
  set problems {}
  dict for {name role} $cells {
    if {$role ne "latch"} continue
    set latch [$block findInst $name]
    set buffer [latch_buffer $latch]
    if {$buffer eq ""} continue
    set buffer_name [$buffer getName]
    set master [[$buffer getMaster] getName]
    # insert names the latch output, reorder the scan input behind the buffer
    set objects [list $name/Q]
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} { lappend objects [pin_name $term] }
    }
    if {![dict exists $isolated $buffer_name]} {
      lappend problems "$name/Q drives $buffer_name, which no isolate row names"
    } else {
      lassign [dict get $isolated $buffer_name] object listed
      if {$object ni $objects || $listed ne $master} {
        lappend problems "isolate row gives $object and $listed for $buffer_name, which is $master behind $name"
      }
    }
    set distance [manhattan_um $latch $buffer]
    if {$distance > 8 * $displacement} {
      lappend problems [format "buffer %s stands %.1f um from %s, beyond eight times max_displacement_um" $buffer_name $distance $name]
    }
  }
  set problems
}

# Cells of the input keep their masters, apart from the small inverters and
# buffers that a control point replaces, which are named in the points.
check functional_cells_kept {
  set problems {}
  set replaced {}
  foreach row [section points] {
    if {[dict get $row kind] ni {c0 c1}} continue
    foreach cell [split [dict get $row cell] " "] { dict set replaced [lindex [split $cell :] 0] 1 }
  }
  foreach inst [$input_block getInsts] {
    set name [$inst getName]
    set now [$block findInst $name]
    if {$now eq "NULL"} continue
    set was [[$inst getMaster] getName]
    set master [[$now getMaster] getName]
    if {$was eq $master} continue
    regsub {_ASAP7_75t_(R|L|SL)$} $was {} base
    if {[dict exists $replaced $name] && $base in {INVxp33 INVxp67 INVx1 INVx2 BUFx2 BUFx3}} continue
    lappend problems "functional cell $name is $master, was $was"
  }
  set problems
}

# the cases each run must show
if {"tpff" in $cases} {
  check tpff_over_first_drive {
    set problems {}
    set shown 0
    dict for {name role} $cells {
      if {$role ne "tpff"} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set smaller [smaller_master $master]
      if {$smaller eq ""} {
        if {[llength [breaks $inst]] == 0} { continue }
        lappend problems "$name is still $master and over the rule: [lindex [breaks $inst] 0]"
        continue
      }
      if {[llength [breaks_as $inst [with_flavour SDF[string index $master 3]x1_ASAP7_75t_R [lindex [parse_master $master] 2]]]]} { incr shown }
    }
    if {!$shown} { lappend problems "no TP-FF over the rule at its first drive, so the case shows nothing" }
    set problems
  }
}

if {"latch" in $cases} {
  check latch_over_buffered {
    set problems {}
    set shown 0
    dict for {name role} $cells {
      if {$role ne "latch"} continue
      set latch [$block findInst $name]
      set buffer [latch_buffer $latch]
      if {$buffer eq ""} continue
      # the buffer's loads go back to the latch for a moment
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set moved [lmap term [$output getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      set ports [$output getBTerms]
      foreach term $moved { $term disconnect; $term connect $input }
      foreach port $ports { $port disconnect; $port connect $input }
      [$buffer findITerm A] disconnect
      estimate_parasitics -placement
      if {[llength [breaks $latch]]} { incr shown } else { lappend problems "$name would meet the rule without its buffer [$buffer getName]" }
      [$buffer findITerm A] connect $input
      foreach term $moved { $term disconnect; $term connect $output }
      foreach port $ports { $port disconnect; $port connect $output }
      estimate_parasitics -placement
    }
    if {!$shown} { lappend problems "no lockup latch was over the rule and buffered, so the case shows nothing" }
    set problems
  }
}

if {"slew" in $cases} {
  check control_gate_for_slew {
    set problems {}
    set shown {}
    dict for {name role} $cells {
      if {$role ne "control"} continue
      set inst [$block findInst $name]
      set smaller [smaller_master [[$inst getMaster] getName]]
      if {$smaller eq ""} continue
      set kept [$inst getMaster]
      swap $inst $smaller
      if {[slew_only $inst]} { lappend shown "$name [$kept getName]" }
      $inst swapMaster $kept
      estimate_parasitics -placement
    }
    puts "# $prefix: control gates above a drive that broke the slew alone: [expr {[llength $shown] ? [join $shown {, }] : "none"}]"
    if {![llength $shown]} { lappend problems "no control gate whose smaller drive breaks the slew limit alone, so the case shows nothing" }
    set problems
  }
}

if {"flavour" in $cases} {
  check faster_for_slack {
    set problems {}
    set shown {}
    # site gates and tap buffers took a flavour from their site before sizing did
    dict for {name role} $cells {
      if {$role ni {tpff control compactor latch scan_out}} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
      if {$flavour eq "R"} continue
      set slower [lindex {R L SL} [expr {[rank $flavour] - 1}]]
      set slack [slack_as $inst [with_flavour $master $slower]]
      if {[rank [wanted_flavour $slack]] >= [rank $flavour]} {
        lappend shown [format "%s %s (%.1f ps as %s)" $name $master $slack [with_flavour $master $slower]]
      }
    }
    puts "# $prefix: cells whose slower flavour calls for their own: [expr {[llength $shown] ? [join $shown {, }] : "none"}]"
    if {![llength $shown]} { lappend problems "no TP-FF, control, compactor, latch or scan-out cell took a faster flavour that its slack needed" }
    set problems
  }
}

# a scan-out buffer that reorder moved with its tail, within the rule at its
# old place with the master it had before and over it at the new one
if {"scan_out" in $cases} {
  check scan_out_moved_and_sized {
    set problems {}
    set shown {}
    set before [odb::dbDatabase_create]
    odb::read_db $before $env(BEFORE_ODB)
    set before_block [[$before getChip] getBlock]
    dict for {name role} $cells {
      if {$role ne "scan_out"} continue
      set inst [$block findInst $name]
      set old [$before_block findInst $name]
      if {$old eq "NULL"} continue
      # moved with its tail, not by a resize
      set tail_before [[lindex [driver_of [[$old findITerm A] getNet]] 0] getName]
      set tail_after [[lindex [driver_of [[$inst findITerm A] getNet]] 0] getName]
      if {$tail_before eq $tail_after} continue
      set was [[$old getMaster] getName]
      set now [[$inst getMaster] getName]
      if {$was eq $now} {
        if {[llength [breaks $inst]]} { lappend problems "$name moved and kept $was over the rule" }
        continue
      }
      # a drive is kept when the load falls later, so a grown buffer that
      # its old master would carry is not counted
      if {![llength [breaks_as $inst $was]]} continue
      # back at its old place for a moment, with its old master
      set here [$inst getLocation]
      $inst setLocation {*}[$old getLocation]
      set before_move [breaks_as $inst $was]
      $inst setLocation {*}$here
      estimate_parasitics -placement
      if {![llength $before_move]} { lappend shown "$name $was to $now" }
    }
    puts "# $prefix: scan-out buffers moved onto a heavier load: [expr {[llength $shown] ? [join $shown {, }] : "none"}]"
    if {![llength $shown]} { lappend problems "no scan-out buffer moved onto a load that its old master breaks, so the case shows nothing" }
    set problems
  }
}

puts "# $prefix checks done, $failures failed"
exit [expr {$failures > 0}]
