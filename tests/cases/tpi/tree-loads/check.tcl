# usage: openroad -exit -no_init check.tcl
#   env: PLATFORM SETTINGS INPUT_ODB ODB CHANGES REPORT PREFIX [EXPECT] [PLANT]
source [file join [file dirname [info script]] .. .. .. tpi lib.tcl]
set prefix $env(PREFIX)
set expect [expr {[info exists env(EXPECT)] ? $env(EXPECT) : ""}]
set plant [expr {[info exists env(PLANT)] ? $env(PLANT) : ""}]
set failures 0
set checks 0

proc result {name problems} {
  incr ::checks
  if {[llength $problems] == 0} {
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

proc read_settings {path} {
  set interp [interp create -safe]
  set before [$interp eval {info vars}]
  $interp eval [tpitest::slurp $path]
  set values {}
  foreach name [$interp eval {info vars}] {
    if {$name ni $before} { dict set values $name [$interp eval [list set $name]] }
  }
  interp delete $interp
  return $values
}

# one value of the report's settings section
proc report_setting {key} {
  set on 0
  foreach line [split [tpitest::slurp $::env(REPORT)] \n] {
    if {[regexp {^== (\S+) ==$} $line -> title]} {
      set on [expr {$title eq "settings"}]
      continue
    }
    set fields [split $line \t]
    if {$on && [lindex $fields 0] eq $key} { return [lindex $fields 1] }
  }
  error "the report's settings section has no $key"
}

proc dict_or {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

proc is_buffer {master} { regexp {^(BUF|HB|CKBUF)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }
proc is_tool_cell {name} { string match tpi_tree_* $name }
proc pin_name {term} { return [[$term getInst] getName]/[[$term getMTerm] getName] }

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return $term }
  }
  return ""
}

proc input_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return $term }
  }
  return ""
}

# nets reached from a port through buffers and inverters: net name -> 0 for
# the port's value, 1 for its complement
proc tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on port $port" }
  set polarity [dict create [[$bterm getNet] getName] 0]
  set queue [list [$bterm getNet] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        set next $inverted
      } elseif {[is_inverter $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      set output [output_of $inst]
      if {$output eq ""} continue
      set name [[$output getNet] getName]
      if {[dict exists $polarity $name]} {
        if {[dict get $polarity $name] != $next} { error "net $name carries $port and its complement" }
        continue
      }
      dict set polarity $name $next
      lappend queue [$output getNet] $next
    }
  }
  return $polarity
}

# input pins on the nets of a tree: pin -> net
proc tree_pins {block polarity} {
  set pins {}
  dict for {name inverted} $polarity {
    foreach term [[$block findNet $name] getITerms] {
      if {[$term isInputSignal]} { dict set pins [pin_name $term] $name }
    }
  }
  return $pins
}

# centre of a pin's shapes, or of its cell where it has none, in um
proc term_xy {term} {
  set units [$::block getDbUnitsPerMicron]
  if {[catch {$term getAvgXY} xy] || [lindex $xy 0] == 0} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  return [list [expr {[lindex $xy 1] / double($units)}] [expr {[lindex $xy 2] / double($units)}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# load and limit of a net's driver at each corner: {corner load limit}...
proc driver_state {net} {
  set driver [output_of_net $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  set timer_net [get_nets [$net getName]]
  set state {}
  foreach corner {slow fast} {
    if {![dict exists $::limits $corner $master $pin]} { error "no max_capacitance for $master/$pin in the $corner Liberty" }
    set load [expr {[$timer_net capacitance [sta::find_scene $corner] max] * 1e15}]
    lappend state $corner $load [dict get $::limits $corner $master $pin]
  }
  return $state
}

proc output_of_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "net [$net getName] has no cell driver"
}

# {corner load limit} where the net's driver is over load_ratio, else ""
proc over_ratio {net} {
  foreach {corner load limit} [driver_state $net] {
    if {$load > $::ratio * $limit} { return [list $corner $load $limit] }
  }
  return ""
}

# whether a pin moved onto a net leaves that net's driver within load_ratio
proc room_for {term net} {
  set home [$term getNet]
  $term disconnect
  $term connect $net
  estimate_parasitics -placement
  set over [over_ratio $net]
  $term disconnect
  $term connect $home
  estimate_parasitics -placement
  return [expr {$over eq ""}]
}

# as room_for, with the pin's cell of another master for the trial
proc room_as {term net master} {
  set inst [$term getInst]
  set kept [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set found [room_for [$inst findITerm [[$term getMTerm] getName]] $net]
  $inst swapMaster $kept
  return $found
}

# drivers a load may take by distance, ties by net name: {distance net}...
proc ranked {term nets} {
  set here [term_xy $term]
  set ranked {}
  foreach name $nets {
    set net [$::block findNet $name]
    lappend ranked [list [distance [term_xy [output_of_net $net]] $here] $name]
  }
  return [lsort -real -index 0 [lsort -index 1 $ranked]]
}

# inputs
set settings [read_settings $env(SETTINGS)]
set se_port [dict_or $settings scan_enable scan_en]
set tm_port [dict_or $settings test_mode test_mode]
set ports [dict create $se_port scan_enable $tm_port test_mode]
set ratio [report_setting load_ratio]
set reach [expr {4 * [report_setting max_displacement_um]}]
# A driver counts as nearer only by more than 0.1 um, because a pin's
# position may be read from its shapes or from its cell.
set slack_um 0.1

set limits {}
foreach corner {slow fast} {
  dict for {master pins} [tpitest::max_capacitance [dict get $settings liberty_$corner]] {
    dict set limits $corner $master $pins
  }
}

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

lassign [tpitest::read_changes $env(CHANGES)] records format_problems

# cells of each tpff line: name -> TP-FF
set groups {}
foreach record $records {
  if {[dict_or $record op ""] ne "tpff" || ![dict exists $record tpff]} continue
  foreach cell [dict_or $record cells {}] { dict set groups [lindex $cell 0] [dict get $record tpff] }
}

proc move {term net} {
  $term disconnect
  $term connect $net
}

# the trees before and after, and the pins that are new on them
proc survey {} {
  global block input_block ports
  set ::survey {}
  dict for {port key} $ports {
    set before [tree $input_block $port]
    set after [tree $block $port]
    set old [tree_pins $input_block $before]
    set new {}
    dict for {pin net} [tree_pins $block $after] {
      if {![dict exists $old $pin]} { dict set new $pin $net }
    }
    set values {}
    set complement {}
    dict for {net inverted} $after {
      if {$net eq [[[$block findBTerm $port] getNet] getName]} continue
      if {$inverted} { lappend complement $net } else { lappend values $net }
    }
    dict set ::survey $port [dict create before $before after $after old $old new $new \
      port_net [[[$block findBTerm $port] getNet] getName] values $values complement $complement]
  }
}

proc fact {port key} { dict get $::survey $port $key }

proc term_of {pin} {
  lassign [split $pin /] inst name
  set found [$::block findInst $inst]
  if {$found eq "NULL"} { error "no instance $inst" }
  return [$found findITerm $name]
}

proc driver_name {net} { [[output_of_net [$::block findNet $net]] getInst] getName }

# A load may take a tree driver of the input or a cell of the tool's own
# group. The order in which the tool made its cells is not written down, so
# only drivers of the input count against its choice.
proc stock_nets {port pin} {
  set inst [lindex [split $pin /] 0]
  set nets {}
  foreach net [fact $port values] {
    set driver [driver_name $net]
    if {$driver ne $inst && [$::input_block findInst $driver] ne "NULL"} { lappend nets $net }
  }
  return $nets
}

proc foreign_cell {pin net} {
  set driver [driver_name $net]
  set group [dict_or $::groups [lindex [split $pin /] 0] ""]
  expr {[is_tool_cell $driver] && $group ne "" && [dict_or $::groups $driver ""] ne $group}
}

survey

# planted faults
proc ordinary_loads {port} {
  set loads {}
  dict for {pin net} [fact $port new] {
    if {![is_tool_cell [lindex [split $pin /] 0]] && $net ne [fact $port port_net]} { lappend loads $pin }
  }
  return $loads
}
proc distance_to {pin net} {
  foreach entry [ranked [term_of $pin] [list $net]] { return [lindex $entry 0] }
}
set planted ""
switch $plant {
  "" {}
  port {
    set pin [lindex [ordinary_loads $se_port] 0]
    move [term_of $pin] [$block findNet [fact $se_port port_net]]
    set planted "$pin on the port net"
  }
  inverted {
    set pin [lindex [ordinary_loads $tm_port] 0]
    set target [lindex [fact $tm_port complement] 0]
    move [term_of $pin] [$block findNet $target]
    set planted "$pin on $target"
  }
  full - far {
    foreach port [dict keys $ports] {
      foreach pin [ordinary_loads $port] {
        set term [term_of $pin]
        set home [[$term getNet] getName]
        set distance [distance_to $pin $home]
        foreach net [stock_nets $port $pin] {
          if {$net eq $home} continue
          set room [room_for $term [$block findNet $net]]
          set farther [expr {[distance_to $pin $net] > $distance + 1.0}]
          if {($plant eq "full" && !$room) || ($plant eq "far" && $room && $farther)} {
            move $term [$block findNet $net]
            set planted "$pin from $home to $net"
            break
          }
        }
        if {$planted ne ""} break
      }
      if {$planted ne ""} break
    }
  }
  stock_moved {
    dict for {pin net} [fact $se_port old] {
      set other [lindex [lsearch -all -inline -not -exact [fact $se_port values] $net] 0]
      move [term_of $pin] [$block findNet $other]
      set planted "$pin from $net to $other"
      break
    }
  }
  needless - needless_port {
    # a buffer of the tool's own name under a load whose driver has room,
    # fed from that driver or from the port net
    foreach pin [ordinary_loads $se_port] {
      set term [term_of $pin]
      set home [$term getNet]
      if {[over_ratio $home] ne ""} continue
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] tpi_tree_900]
      set box [[$term getInst] getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      set net [odb::dbNet_create $block tpi_tree_net_900]
      set feed [expr {$plant eq "needless" ? $home : [$block findNet [fact $se_port port_net]]}]
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      move $term $net
      set planted "$pin behind tpi_tree_900 on [$feed getName]"
      break
    }
  }
  ports_net - ports_pin - link_swapped - no_sinks - no_ports - no_link {
    set lines {}
    set done 0
    foreach line [split [string trimright [tpitest::slurp $env(CHANGES)] \n] \n] {
      if {!$done && ![string match #* $line]} {
        set op [dict_or $line op ""]
        if {$plant eq "ports_net" && $op eq "tpff" && [dict exists $line ports $se_port]} {
          set pins [dict get $line ports $se_port]
          set net [[[term_of [lindex $pins 0]] getNet] getName]
          dict unset line ports $se_port
          dict set line ports $net $pins
          set planted "ports of [dict get $line tpff] under $net"
        } elseif {$plant eq "ports_pin" && $op eq "tpff" && [dict exists $line ports $tm_port]} {
          dict set line ports $tm_port [lrange [dict get $line ports $tm_port] 1 end]
          set planted "a test_mode pin of [dict get $line tpff] left out"
        } elseif {$plant eq "link_swapped" && $op eq "lockup" && [dict exists $line link]} {
          set link [dict get $line link]
          dict set line link [list from [dict get $link to] to [dict get $link from]]
          set planted "link of [lindex [dict get $line cells] 0 0] swapped"
        } elseif {$plant eq "no_sinks" && [dict exists $line site sinks]} {
          dict unset line site sinks
          set planted "sinks left out of a $op line"
        } elseif {$plant eq "no_ports" && $op eq "tpff" && [dict exists $line ports]} {
          dict unset line ports
          set planted "ports left out of a tpff line"
        } elseif {$plant eq "no_link" && $op eq "scan_out" && [dict exists $line link]} {
          dict unset line link
          set planted "link left out of a scan_out line"
        }
        if {$planted ne ""} { set done 1 }
      }
      lappend lines $line
    }
    set altered [file join [file dirname $env(REPORT)] planted_$plant.changes]
    tpitest::spit $altered [join $lines \n]\n
    lassign [tpitest::read_changes $altered] records format_problems
  }
  default { error "unknown plant $plant" }
}
if {$plant ne ""} {
  if {$planted eq ""} {
    puts "FAIL $prefix\_planted: no spot for the planted fault $plant"
    exit 1
  }
  puts "# planted: $planted"
  estimate_parasitics -placement
  survey
}

set skipped 0
set made {}

check tree_exists {
  set problems {}
  dict for {port key} $ports {
    if {[dict size [fact $port before]] < 2} { lappend problems "$port has no tree in the input" }
    if {[llength [fact $port values]] == 0} { lappend problems "$port has no tree net of its own value in the result" }
  }
  set problems
}

check tree_port_net {
  set problems {}
  dict for {port key} $ports {
    if {[dict size [fact $port before]] < 2} continue
    dict for {pin net} [fact $port new] {
      if {$net ne [fact $port port_net]} continue
      set inst [lindex [split $pin /] 0]
      if {![is_tool_cell $inst]} {
        lappend problems "$pin is on the $port port net"
        continue
      }
      # a cell of the tool's own goes there only when no tree driver has room for it
      set term [term_of $pin]
      foreach other [stock_nets $port $pin] {
        if {[room_for $term [$block findNet $other]]} {
          lappend problems "$inst is fed from the $port port net while [driver_name $other] has room"
          break
        }
      }
      foreach other [fact $port complement] {
        if {[room_as $term [$block findNet $other] INVx2_ASAP7_75t_R]} {
          lappend problems "$inst is fed from the $port port net while [driver_name $other] of the complement has room for an inverter"
          break
        }
      }
    }
  }
  set problems
}

check tree_polarity {
  set problems {}
  dict for {port key} $ports {
    dict for {pin net} [fact $port new] {
      set inst [$block findInst [lindex [split $pin /] 0]]
      set inverted [dict get [fact $port after] $net]
      set want [expr {[is_tool_cell [$inst getName]] && [is_inverter [[$inst getMaster] getName]]}]
      if {$inverted != $want} {
        lappend problems "$pin is on $net, which carries [expr {$inverted ? "the complement of $port" : $port}]"
      }
    }
  }

  # every TP-FF's SE and every control gate's test_mode input on a net of the port's value
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match tpi_ff_* $name]} continue
    set se [$inst findITerm SE]
    set net [expr {[$se getNet] eq "NULL" ? "" : [[$se getNet] getName]}]
    if {[dict_or [fact $se_port after] $net 1] != 0} { lappend problems "$name/SE is on '$net', not on the scan_en tree" }
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} continue
    foreach term [[$qn getNet] getITerms] {
      set gate [$term getInst]
      if {$gate eq $inst || ![regexp {^N?AND2} [[$gate getMaster] getName]]} continue
      if {[dict_or $groups [$gate getName] ""] ne $name} continue
      set a [$gate findITerm A]
      set net [expr {[$a getNet] eq "NULL" ? "" : [[$a getNet] getName]}]
      if {[dict_or [fact $tm_port after] $net 1] != 0} {
        lappend problems "[$gate getName]/A of $name is on '$net', not on the test_mode tree"
      }
    }
  }
  set problems
}

check tree_room {
  set problems {}
  dict for {port key} $ports {
    dict for {pin net} [fact $port new] {
      if {$net eq [fact $port port_net]} continue
      set over [over_ratio [$block findNet $net]]
      if {$over ne ""} {
        lassign $over corner load limit
        lappend problems [format "%s on %s: %s carries %.2f fF at the %s corner, over %.2f of %.2f fF" \
          $pin $net [driver_name $net] $load $corner $ratio $limit]
      }
    }
  }
  set problems
}

check tree_nearest {
  set problems {}
  dict for {port key} $ports {
    dict for {pin net} [fact $port new] {
      if {$net eq [fact $port port_net]} continue
      set inst [lindex [split $pin /] 0]
      set term [term_of $pin]
      if {[dict get [fact $port after] $net]} {
        set nets [fact $port complement]
      } else {
        set nets [stock_nets $port $pin]
        if {[foreign_cell $pin $net]} {
          lappend problems "$pin is on $net, whose driver [driver_name $net] belongs to another group"
          continue
        }
      }
      set own [distance_to $pin $net]
      foreach entry [ranked $term $nets] {
        lassign $entry distance other
        if {$other eq $net || $distance > $own - $slack_um} break
        if {[room_for $term [$block findNet $other]]} {
          lappend problems [format "%s is on %s at %.1f um, but %s at %.1f um has room" \
            $pin [driver_name $net] $own [driver_name $other] $distance]
          break
        }
        incr skipped
      }
    }
  }
  set problems
}

check tree_own_cells {
  set problems {}
  set rows {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_tool_cell $name]} continue
    set master [[$inst getMaster] getName]
    if {$master ni [concat $rows INVx2_ASAP7_75t_R]} {
      lappend problems "$name is $master"
      continue
    }
    set output [output_of $inst]
    set input [input_of $inst]
    if {$output eq "" || $input eq ""} {
      lappend problems "$name is not connected"
      continue
    }
    set port ""
    dict for {candidate key} $ports {
      if {[dict exists [fact $candidate after] [[$input getNet] getName]]} { set port $candidate }
    }
    if {$port eq ""} {
      lappend problems "$name is fed from [[$input getNet] getName], on no test-control tree"
      continue
    }
    dict lappend made $port [expr {[is_inverter $master] ? "inverter" : ([[$input getNet] getName] eq [fact $port port_net] ? "port_buffer" : "buffer")}]

    # placed beside a load of its own, made where no tree driver had room for one
    set loads {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] == 0} {
      lappend problems "$name drives no load"
      continue
    }
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    set gap 1e9
    set needed 0
    foreach term $loads {
      lassign [term_xy $term] x y
      set dx [expr {max(0.0, max([$box xMin] / double($units) - $x, $x - [$box xMax] / double($units)))}]
      set dy [expr {max(0.0, max([$box yMin] / double($units) - $y, $y - [$box yMax] / double($units)))}]
      set gap [expr {min($gap, $dx + $dy)}]
      set room 0
      foreach net [stock_nets $port [pin_name $term]] {
        if {[room_for $term [$block findNet $net]]} {
          set room 1
          break
        }
      }
      if {!$room} { set needed 1 }
    }
    if {$gap > $reach} { lappend problems [format "%s stands %.1f um from its nearest load, over %.1f" $name $gap $reach] }
    if {!$needed} { lappend problems "$name was made although a tree driver of $port has room for each of its loads" }

    # an inverter only where no driver of the port's value has room for a buffer
    if {[is_inverter $master]} {
      foreach net [stock_nets $port [pin_name $input]] {
        if {[room_as $input [$block findNet $net] BUFx2_ASAP7_75t_R]} {
          lappend problems "$name is an inverter on the complement while [driver_name $net] has room for a buffer"
          break
        }
      }
    }
  }
  set problems
}

check tree_stock_loads_kept {
  set problems {}
  dict for {port key} $ports {
    dict for {pin net} [fact $port old] {
      lassign [split $pin /] inst terminal
      set found [$block findInst $inst]
      if {$found eq "NULL"} continue
      set term [$found findITerm $terminal]
      set now [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
      set before [[[[$input_block findInst $inst] findITerm $terminal] getNet] getName]
      if {$now ne $before} { lappend problems "$pin moved from $before to '$now'" }
    }
  }
  set problems
}

check changes_format { set format_problems }

check changes_ports {
  set problems {}
  foreach record $records {
    if {[dict_or $record op ""] ne "tpff"} continue
    set tpff [dict_or $record tpff ?]
    if {![dict exists $record ports]} {
      lappend problems "the line of $tpff has no ports"
      continue
    }
    set listed [dict get $record ports]
    if {[catch {dict size $listed}]} {
      lappend problems "ports of $tpff is not a dict"
      continue
    }
    foreach key [dict keys $listed] {
      if {![dict exists $ports $key]} { lappend problems "ports of $tpff names $key, which is not a test-control port" }
    }
    dict for {port key} $ports {
      set want {}
      foreach cell [dict_or $record cells {}] {
        set name [lindex $cell 0]
        if {[is_tool_cell $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach term [$inst getITerms] {
          if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
          if {[dict_or [fact $port after] [[$term getNet] getName] 1] == 0} { lappend want [pin_name $term] }
        }
      }
      set want [lsort $want]
      set have [dict_or $listed $port {}]
      if {$have ne $want} { lappend problems "ports of $tpff gives $port {$have}, the database {$want}" }
    }
  }
  set problems
}

# element that feeds a pin, looking back through the tool's buffers
proc feeder {term} {
  while 1 {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [output_of_net $net]
    set inst [$driver getInst]
    if {![string match tpi_buf_* [$inst getName]]} { return [$inst getName] }
    set term [input_of $inst]
  }
}

# elements that a pin feeds, looking forward through the tool's buffers
proc fed {term} {
  set found {}
  set net [$term getNet]
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
  foreach other [$net getITerms] {
    if {![$other isInputSignal]} continue
    set inst [$other getInst]
    if {[string match tpi_buf_* [$inst getName]]} {
      lappend found {*}[fed [output_of $inst]]
    } elseif {[[$other getMTerm] getName] eq "SI" || [string match tpi_lockup_* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

check changes_links {
  set problems {}
  set lined {}
  foreach record $records {
    set op [dict_or $record op ""]
    if {$op ni {lockup scan_out}} continue
    set name [lindex [dict_or $record cells {}] 0 0]
    dict set lined $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$op cell $name is not in the database"
      continue
    }
    if {![dict exists $record link] || [catch {dict get $record link from} from] || [catch {dict get $record link to} to]} {
      lappend problems "$op line of $name has no link with from and to"
      continue
    }
    set input [expr {$op eq "lockup" ? [$inst findITerm D] : [input_of $inst]}]
    set want_from [feeder $input]
    set want_to [fed [output_of $inst]]
    if {$from ne $want_from} { lappend problems "$name: link from $from, the database $want_from" }
    if {[llength $want_to] != 1 || $to ne [lindex $want_to 0]} { lappend problems "$name: link to $to, the database {$want_to}" }
    if {$op eq "scan_out" && "[dict_or $settings scan_out scan_out]\[[dict_or $record chain ?]\]" ne $to} {
      lappend problems "$name: chain [dict_or $record chain ?] for a link to $to"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match tpi_lockup_* $name] || [string match tpi_scan_out_* $name]) && ![dict exists $lined $name]} {
      lappend problems "$name has no line"
    }
  }
  set problems
}

# the case must reach what it is built for
set new 0
dict for {port key} $ports { incr new [dict size [fact $port new]] }
puts "# new loads $new, nearer drivers passed over without room $skipped, own cells {$made}"
check exercised {
  set problems {}
  if {$new == 0} { lappend problems "no new load on either tree" }
  foreach want $expect {
    switch -glob $want {
      skip { if {$skipped == 0} { lappend problems "no load passed over a nearer driver without room" } }
      *:* {
        lassign [split $want :] port kind
        if {$kind ni [dict_or $made $port {}]} { lappend problems "no $kind of the tool's own on $port" }
      }
      default { error "unknown expectation $want" }
    }
  }
  set problems
}

puts "# $prefix: $checks checks done, $failures failed"
exit [expr {$failures > 0}]
