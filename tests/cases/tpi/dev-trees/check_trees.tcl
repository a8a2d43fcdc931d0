# usage: openroad -exit -no_init check_trees.tcl
#   env: SETTINGS INPUT_ODB ODB CHANGES RATIO PREFIX EXPECT (room or full) [ALTER]
source [file join [file dirname [info script]] .. dev-load common.tcl]
set prefix $env(PREFIX)
set ratio $env(RATIO)
set expect $env(EXPECT)
set alter [expr {[info exists env(ALTER)] ? $env(ALTER) : ""}]
set tolerance 0.01

set settings [read_settings $env(SETTINGS)]
set limits {}
# a macro's Liberty in pF gives no limit of a tree driver, so it is passed over
foreach corner {slow fast} {
  foreach path [dict get $settings liberty_$corner] {
    if {[catch {read_limits $corner [list $path]} message] && ![string match "*not 1,ff" $message]} {
      error $message
    }
  }
}
set settings [dict merge {scan_enable scan_en test_mode test_mode scan_in scan_in scan_out scan_out} $settings]
set ports [dict create scan_en [dict get $settings scan_enable] test_mode [dict get $settings test_mode]]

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

# {net parity} of every net behind a port through buffers and inverters
proc tree_nets {block port} {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  set seen {}
  set result {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend result [list $net $parity]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        set next $parity
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next [expr {!$parity}]
      } else {
        continue
      }
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $next] }
      }
    }
  }
  return $result
}

proc input_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend pins [[$term getInst] getName]/[[$term getMTerm] getName] }
  }
  return $pins
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc xy {term} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {a b} {
  lassign [xy $a] ax ay
  lassign [xy $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc term_of {pin} {
  lassign [split $pin /] inst name
  [[ord::get_db_block] findInst $inst] findITerm $name
}

proc estimate {net} { est::estimate_parasitic_net [get_nets [$net getName]] }

# worst load over limit of a driver at either corner, as a fraction
proc load_fraction {driver} {
  set master [[[$driver getInst] getMaster] getName]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set net [get_nets -of_objects $pin]
  set worst 0.0
  foreach corner {slow fast} {
    set load [expr {[$net capacitance [sta::find_scene $corner] max] * 1e15}]
    set worst [expr {max($worst, $load / [limit_of $corner $master [[$driver getMTerm] getName]])}]
  }
  return $worst
}

# whether a driver's net could take the pin within the ratio, the pin moved
# there and back
proc has_room {net term} {
  set home [$term getNet]
  $term disconnect
  $term connect $net
  estimate $net
  estimate $home
  set fraction [load_fraction [driver_of $net]]
  $term disconnect
  $term connect $home
  estimate $net
  estimate $home
  expr {$fraction <= $::ratio * (1 + $::tolerance)}
}

# tree nets of the input and the result by port: {name {net parity}}
set before {}
set after {}
dict for {key port} $ports {
  foreach item [tree_nets $input_block $port] { dict set before $key [[lindex $item 0] getName] [lindex $item 1] }
  foreach item [tree_nets $block $port] { dict set after $key [[lindex $item 0] getName] $item }
}

# the alterations that the checks must see
proc move {pin net_name} {
  set term [term_of $pin]
  $term disconnect
  $term connect [[ord::get_db_block] findNet $net_name]
}
switch $alter {
  "" {}
  port { move tpi_ff_0/SE [[[$block findBTerm [dict get $ports scan_en]] getNet] getName] }
  inverted { move tpi_ff_0/SE se_n }
  full { move tpi_ff_0/SE se_q3 }
  far {
    # the stock scan_en driver farthest from the TP-FF that still has room
    set term [term_of tpi_ff_0/SE]
    set far ""
    set far_distance -1
    dict for {name item} [dict get $after scan_en] {
      lassign $item net parity
      set driver [driver_of $net]
      if {$parity || $driver eq "NULL" || [string match tpi_* [[$driver getInst] getName]]} continue
      if {[distance $driver $term] > $far_distance && [has_room $net $term]} {
        set far $name
        set far_distance [distance $driver $term]
      }
    }
    move tpi_ff_0/SE $far
  }
  default { error "unknown alteration $alter" }
}
if {$alter ne ""} {
  set after {}
  dict for {key port} $ports {
    foreach item [tree_nets $block $port] { dict set after $key [[lindex $item 0] getName] $item }
  }
}
estimate_parasitics -placement

# new loads: pins on a tree of the result that were on no net of that tree before
set loads {}
dict for {key nets} $after {
  set old {}
  dict for {name parity} [dict get $before $key] {
    set net [$input_block findNet $name]
    if {$net ne "NULL"} { foreach pin [input_pins $net] { dict set old $pin 1 } }
  }
  dict for {name item} $nets {
    lassign $item net parity
    foreach pin [input_pins $net] {
      if {![dict exists $old $pin]} { lappend loads [list $key $pin $name $parity] }
    }
  }
}
puts "# [llength $loads] new loads on the trees"

check tree_loads_exist {
  set problems {}
  foreach key {scan_en test_mode} {
    set found 0
    foreach load $loads {
      if {[lindex $load 0] eq $key && ![string match tpi_tree_* [lindex $load 1]]} { set found 1 }
    }
    if {!$found} { lappend problems "no new load on the $key tree, so the case shows nothing" }
  }
  set problems
}

# stock drivers of a tree by parity, as {name net driver} items
proc stock_drivers {key wanted} {
  set result {}
  dict for {name item} [dict get $::after $key] {
    lassign $item net parity
    set driver [driver_of $net]
    if {$parity != $wanted || $driver eq "NULL" || [string match tpi_* [[$driver getInst] getName]]} continue
    lappend result [list $name $net $driver]
  }
  return $result
}

proc own_cell {pin} { string match tpi_tree_*/A $pin }
proc own_inverter {pin} {
  expr {[own_cell $pin] && [string match INV* [[[[term_of $pin] getInst] getMaster] getName]]}
}

# only an inverter of the tool's own takes a branch of the complement, and it
# takes nothing else
check tree_never_inverted {
  set problems {}
  foreach load $loads {
    lassign $load key pin name parity
    if {$parity && ![own_inverter $pin]} { lappend problems "$pin is on $name, which carries the complement of $key" }
    if {!$parity && [own_inverter $pin]} { lappend problems "inverter $pin is on $name, which carries $key itself" }
  }
  set problems
}

# a load goes on the port net only where the port net is the whole tree, or
# for a buffer of the tool's own that no stock driver has room for
check tree_no_port_load {
  set problems {}
  foreach load $loads {
    lassign $load key pin name parity
    set port_net [[[ord::get_db_block] findBTerm [dict get $ports $key]] getNet]
    if {$name ne [$port_net getName] || [dict size [dict get $before $key]] == 1} continue
    if {![own_cell $pin] || [own_inverter $pin]} {
      lappend problems "$pin is on the $key port net though the port has a tree"
      continue
    }
    foreach wanted {0 1} {
      foreach item [stock_drivers $key $wanted] {
        lassign $item other net driver
        if {[has_room $net [term_of $pin]]} { lappend problems "$pin is on the $key port net though $other has room" }
      }
    }
  }
  set problems
}

check tree_room {
  set problems {}
  set drivers {}
  foreach load $loads {
    lassign $load key pin name parity
    set driver [driver_of [$block findNet $name]]
    if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] $driver }
  }
  dict for {name driver} $drivers {
    set fraction [load_fraction $driver]
    if {$fraction > $ratio * (1 + $tolerance)} {
      lappend problems [format "%s carries %.3f of its max_capacitance, above %s" $name $fraction $ratio]
    }
  }
  set problems
}

# No stock driver nearer than the one a load got had room for it. A load on
# a cell of the tool's own had room on no stock driver of its polarity, and
# an inverter of the tool's own had room on no stock driver of the port's.
check tree_nearest {
  set problems {}
  foreach load $loads {
    lassign $load key pin name parity
    set term [term_of $pin]
    set own [driver_of [$block findNet $name]]
    if {$own eq "NULL"} continue
    set on_own [string match tpi_tree_* [[$own getInst] getName]]
    set own_distance [distance $own $term]
    foreach item [stock_drivers $key $parity] {
      lassign $item other net driver
      if {$other eq $name} continue
      if {!$on_own && [distance $driver $term] >= $own_distance} continue
      if {[has_room $net $term]} {
        lappend problems "$pin is on $name though $other is [expr {$on_own ? "a stock driver" : "nearer"}] and has room"
      }
    }
    if {[own_inverter $pin]} {
      foreach item [stock_drivers $key 0] {
        lassign $item other net driver
        if {[has_room $net $term]} { lappend problems "inverter $pin is on $name though $other carries $key and has room" }
      }
    }
  }
  set problems
}

check tree_fixture {
  set problems {}
  foreach load $loads {
    lassign $load key pin name parity
    set term [driver_of [$block findNet $name]]
    if {[string match tpi_tree_* $pin] || $term eq "NULL"} continue
    set driver [[$term getInst] getName]
    if {$expect eq "room" && $name eq "se_q3"} { lappend problems "$pin is on se_q3, whose hold buffer is over its limit" }
    if {$expect eq "full" && ![string match tpi_tree_* $driver]} { lappend problems "$pin is on $name of $driver, though every stock driver is over its limit" }
  }
  set problems
}

# change list
set records {}
foreach line [split [read_text $env(CHANGES)] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lappend records $line
}

check changes_ports {
  set problems {}
  foreach record $records {
    if {[dict get $record op] ne "tpff"} continue
    set want {}
    dict for {key port} $ports {
      set pins {}
      foreach cell [dict get $record cells] {
        set inst [lindex $cell 0]
        if {[string match tpi_tree_* $inst]} continue
        foreach load $loads {
          if {[lindex $load 0] eq $key && [string match $inst/* [lindex $load 1]]} { lappend pins [lindex $load 1] }
        }
      }
      if {[llength $pins]} { dict set want $port [lsort $pins] }
    }
    if {![dict exists $record ports]} {
      lappend problems "[dict get $record tpff] has no ports"
    } elseif {[dict get $record ports] ne $want} {
      lappend problems "[dict get $record tpff] gives ports {[dict get $record ports]}, the result has {$want}"
    }
  }
  set problems
}

# the element whose output drives a net, or the port on it
proc element_on {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { return [[$driver getInst] getName] }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return ""
}

check changes_links {
  set problems {}
  set scan_out [dict get $settings scan_out]
  foreach record $records {
    set op [dict get $record op]
    if {$op ni {lockup scan_out}} continue
    set cell [lindex [dict get $record cells] 0 0]
    if {![dict exists $record link]} {
      lappend problems "$op $cell has no link"
      continue
    }
    set from [dict get $record link from]
    set to [dict get $record link to]
    set inst [$block findInst $cell]
    set input [$inst findITerm [expr {$op eq "lockup" ? "D" : "A"}]]
    set output [$inst findITerm [expr {$op eq "lockup" ? "Q" : "Y"}]]
    if {[element_on [$input getNet]] ne $from} {
      lappend problems "$cell is fed by [element_on [$input getNet]], its link says $from"
    }
    set fed {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} { lappend fed [[$term getInst] getName] }
    }
    foreach bterm [[$output getNet] getBTerms] { lappend fed [$bterm getName] }
    if {$to ni $fed} { lappend problems "$cell feeds {$fed}, its link says $to" }
    if {$op eq "scan_out" && $to ne "$scan_out\[[dict get $record chain]\]"} {
      lappend problems "scan_out line of chain [dict get $record chain] links to $to"
    }
  }
  set problems
}

check changes_sinks {
  set problems {}
  foreach record $records {
    if {![dict exists $record site]} continue
    set site [dict get $record site]
    if {![dict exists $site sinks]} {
      lappend problems "a [dict get $record op] site has no sinks"
      continue
    }
    set sinks [dict get $site sinks]
    if {$sinks ne [lsort $sinks]} { lappend problems "sinks {$sinks} are not sorted" }
    foreach sink $sinks {
      if {$sink ni [dict get $site fanout]} { lappend problems "sink $sink is not in the fan-out of its root" }
    }
  }
  set problems
}

puts "# $prefix: [expr {$failures == 0 ? "all" : "not all"}] checks done"
exit [expr {$failures > 0}]
