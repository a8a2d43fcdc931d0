namespace eval tpi::classes {
  variable names {clock held macro tied unobserved macro_input blocked}
  # lanes of the constant analysis: tie cells alone, and every held input
  variable tie
  variable held
  # per node: cell, output net, input nets, truth table
  variable node_cell {}
  variable node_out {}
  variable node_in {}
  variable node_table {}
  variable node_latch {}
  variable select
  variable memo
}

proc tpi::classes::bits {count} {
  expr {(1 << (1 << $count)) - 1}
}

# rows of a truth table in which input index is 1
proc tpi::classes::rows {index count} {
  variable select
  if {![info exists select($index,$count)]} {
    set table 0
    for {set row 0} {$row < (1 << $count)} {incr row} {
      if {($row >> $index) & 1} { set table [expr {$table | (1 << $row)}] }
    }
    set select($index,$count) $table
  }
  return $select($index,$count)
}

proc tpi::classes::cofactor {table index value count} {
  set ones [rows $index $count]
  set shift [expr {1 << $index}]
  if {$value} {
    set part [expr {$table & $ones}]
    return [expr {$part | ($part >> $shift)}]
  }
  set part [expr {$table & ([bits $count] ^ $ones)}]
  return [expr {($part | ($part << $shift)) & [bits $count]}]
}

proc tpi::classes::depends {table index count} {
  expr {[cofactor $table $index 0 $count] != [cofactor $table $index 1 $count]}
}

# table with every input of the lane's constants fixed
proc tpi::classes::fixed {lane table nets {skip -1}} {
  upvar 0 tpi::classes::$lane value
  set count [llength $nets]
  set index 0
  foreach net $nets {
    if {$index != $skip && [info exists value($net)]} {
      set table [cofactor $table $index $value($net) $count]
    }
    incr index
  }
  return $table
}

proc tpi::classes::sensitizable {table nets slot} {
  depends [fixed held $table $nets $slot] $slot [llength $nets]
}

proc tpi::classes::evaluate {lane} {
  upvar 0 tpi::classes::$lane value
  variable node_in
  variable node_out
  variable node_table
  variable order
  foreach node $order {
    set nets [lindex $node_in $node]
    set table [fixed $lane [lindex $node_table $node] $nets]
    if {$table == 0} {
      set value([lindex $node_out $node]) 0
    } elseif {$table == [bits [llength $nets]]} {
      set value([lindex $node_out $node]) 1
    }
  }
}

proc tpi::classes::buffer_shape {cell} {
  expr {[tpi::netlist::polarity $cell] != 0}
}

proc tpi::classes::flop_info {cell} {
  variable flop_next
  set master [lindex $tpi::netlist::cell_master $cell]
  set info [tpi::liberty::cell_info $master]
  if {![info exists flop_next($master)]} {
    set inputs [dict get $info inputs]
    set data [lsearch -all -inline -exact -not $inputs [dict get $info clock]]
    set text [dict get $tpi::liberty::cells $master sequential next_state]
    set flop_next($master) [list $inputs [tpi::liberty::parse_function $text $inputs]]
  }
  return [concat $info [list next_inputs [lindex $flop_next($master) 0] next [lindex $flop_next($master) 1]]]
}

# nodes: one for each connected output of a combinational or tie cell, and
# one for each lockup latch, in topological order
proc tpi::classes::nodes {} {
  variable node_cell
  variable node_out
  variable node_in
  variable node_table
  variable node_latch
  variable node_of
  variable order
  variable cell_nodes
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  set node_cell {}
  set node_out {}
  set node_in {}
  set node_table {}
  set node_latch {}
  array unset node_of
  array unset cell_nodes
  set count [llength $kind]
  for {set cell 0} {$cell < $count} {incr cell} {
    switch -- [lindex $kind $cell] {
      comb - tie {
        set info [tpi::liberty::cell_info [lindex $master $cell]]
        set inputs [lindex $tpi::netlist::cell_inputs $cell]
        foreach output [dict get $info outputs] net [lindex $tpi::netlist::cell_outputs $cell] {
          if {$net < 0} { continue }
          if {[lindex $kind $cell] eq "tie"} {
            set table [expr {[dict get $info value] ? 1 : 0}]
          } else {
            set table [tpi::netlist::truth_table $cell $output]
          }
          set node_of($net) [llength $node_out]
          lappend cell_nodes($cell) [llength $node_out]
          lappend node_cell $cell
          lappend node_out $net
          lappend node_in $inputs
          lappend node_table $table
          lappend node_latch 0
        }
      }
      latch {
        set info [tpi::liberty::cell_info [lindex $master $cell]]
        set q [tpi::netlist::pin_net $cell [dict get $info q]]
        if {$q < 0} { continue }
        set inputs {}
        set data_index 0
        foreach pin [dict get $info inputs] {
          if {$pin eq [dict get $info data]} { set data_index [llength $inputs] }
          lappend inputs [tpi::netlist::pin_net $cell $pin]
        }
        set table [rows $data_index [llength $inputs]]
        set function [string map {" " "" ( "" ) ""} [dict get $info functions [dict get $info q]]]
        if {[string index $function 0] eq "!"} { set table [expr {[bits [llength $inputs]] ^ $table}] }
        set node_of($q) [llength $node_out]
        lappend cell_nodes($cell) [llength $node_out]
        lappend node_cell $cell
        lappend node_out $q
        lappend node_in $inputs
        lappend node_table $table
        lappend node_latch 1
      }
    }
  }

  # longest-path levels
  set total [llength $node_out]
  set pending [lrepeat $total 0]
  set fanout [lrepeat $total {}]
  for {set node 0} {$node < $total} {incr node} {
    foreach net [lindex $node_in $node] {
      if {[info exists node_of($net)]} {
        lset pending $node [expr {[lindex $pending $node] + 1}]
        set source $node_of($net)
        lset fanout $source [linsert [lindex $fanout $source] end $node]
      }
    }
  }
  variable node_level [lrepeat $total 0]
  set order {}
  set ready {}
  for {set node 0} {$node < $total} {incr node} {
    if {[lindex $pending $node] == 0} { lappend ready $node }
  }
  while {[llength $ready]} {
    set next {}
    foreach node $ready {
      lappend order $node
      set here [lindex $node_level $node]
      foreach other [lindex $fanout $node] {
        if {[lindex $node_level $other] <= $here} { lset node_level $other [expr {$here + 1}] }
        set left [expr {[lindex $pending $other] - 1}]
        lset pending $other $left
        if {$left == 0} { lappend next $other }
      }
    }
    set ready $next
  }
  if {[llength $order] != $total} {
    tpi::input_error "odb: combinational loop through a lockup latch"
  }
}

# loads as the fault analysis sees them: node inputs, flop inputs other than
# the clock, clock-gate enables, macro inputs and output ports
proc tpi::classes::loads {} {
  variable load
  variable node_in
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::net_loads net_loads
  set load [lrepeat [llength $net_loads] {}]
  set node 0
  foreach nets $node_in {
    set slot 0
    foreach net $nets {
      lset load $net [linsert [lindex $load $net] end [list node $node $slot]]
      incr slot
    }
    incr node
  }
  set nets [llength $net_loads]
  for {set net 0} {$net < $nets} {incr net} {
    foreach item [lindex $net_loads $net] {
      lassign $item cell pin
      if {$cell < 0} {
        lset load $net [linsert [lindex $load $net] end [list port $pin]]
        continue
      }
      switch -- [lindex $kind $cell] {
        flop {
          set info [flop_info $cell]
          if {$pin eq [dict get $info clock]} { continue }
          lset load $net [linsert [lindex $load $net] end [list flop $cell [lsearch -exact [dict get $info next_inputs] $pin]]]
        }
        icg {
          set info [tpi::liberty::cell_info [lindex $master $cell]]
          if {$pin in [enable_pins $info]} {
            lset load $net [linsert [lindex $load $net] end [list gate $cell $pin]]
          }
        }
        macro { lset load $net [linsert [lindex $load $net] end [list macro $cell]] }
      }
    }
  }
}

proc tpi::classes::enable_pins {info} {
  set pins [list [dict get $info enable]]
  if {[dict exists $info test]} { lappend pins [dict get $info test] }
  return $pins
}

# clock network, and the part of it whose stuck value stops the shift
proc tpi::classes::clocks {settings} {
  variable clock_net
  variable shift_net
  variable shift_cell
  variable gate_flops
  variable flop_gates
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::net_driver driver
  array unset clock_net
  array unset shift_net
  array unset shift_cell
  array unset gate_flops
  array unset flop_gates
  foreach cell [concat $tpi::netlist::gates $tpi::netlist::flops $tpi::netlist::latches] {
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    set net [tpi::netlist::pin_net $cell [dict get $info clock]]
    set gates {}
    while {$net >= 0} {
      set clock_net($net) 1
      lassign [lindex $driver $net] source pin
      if {$source eq "" || $source < 0} { break }
      if {[lindex $kind $source] eq "icg"} {
        lappend gates $source
        set net [tpi::netlist::pin_net $source [dict get [tpi::liberty::cell_info [lindex $master $source]] clock]]
      } elseif {[buffer_shape $source]} {
        set net [lindex $tpi::netlist::cell_inputs $source 0]
      } else {
        break
      }
    }
    if {[lindex $kind $cell] eq "flop"} {
      set flop_gates($cell) $gates
      foreach gate $gates { lappend gate_flops($gate) $cell }
    }
  }
  foreach port [dict get $settings capture_order] {
    if {[info exists tpi::netlist::port_net($port)]} { set clock_net($tpi::netlist::port_net($port)) 1 }
  }

  foreach cell $tpi::netlist::flops {
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    set shift_cell($cell) 1
    set net [tpi::netlist::pin_net $cell [dict get $info clock]]
    while {$net >= 0 && ![info exists shift_net($net)]} {
      set shift_net($net) 1
      lassign [lindex $driver $net] source pin
      if {$source eq "" || $source < 0} { break }
      set shift_cell($source) 1
      if {[lindex $kind $source] eq "icg"} {
        set net [tpi::netlist::pin_net $source [dict get [tpi::liberty::cell_info [lindex $master $source]] clock]]
      } elseif {[lindex $kind $source] in {comb tie}} {
        set net [lindex $tpi::netlist::cell_inputs $source 0]
        if {$net eq ""} { break }
      } else {
        break
      }
    }
  }
}

# chain data paths, traced forward from every scan_in bit
proc tpi::classes::chains {settings} {
  variable node_out
  variable path_net
  variable path_pin
  variable chain_port
  array unset path_net
  array unset path_pin
  array unset chain_port
  set count [dict get $settings chains]
  set scan_in [dict get $settings scan_in]
  set scan_out [dict get $settings scan_out]
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach bus [list $scan_in $scan_out] {
      set name $bus\[$chain\]
      if {![info exists tpi::netlist::port_net($name)] && $count == 1} { set name $bus }
      if {![info exists tpi::netlist::port_net($name)]} {
        tpi::input_error "odb: port '$bus\[$chain\]' of chain $chain is missing"
      }
      set chain_port($name) 1
    }
    set start $tpi::netlist::port_net([expr {[info exists tpi::netlist::port_net($scan_in\[$chain\])] ? "$scan_in\[$chain\]" : $scan_in}])
    set net $start
    for {set guard 0} {$guard < 1000000} {incr guard} {
      lassign [search $net $scan_out] end previous
      if {$end eq ""} {
        tpi::input_error "odb: chain $chain stops at net '[tpi::netlist::name $net]'"
      }
      lassign $end item reached
      for {set at $reached} {$at >= 0} {} {
        set path_net($at) 1
        lassign [dict get $previous $at] from via
        if {$via ne ""} { set path_pin([input_pin {*}$via]) 1 }
        set at $from
      }
      switch -- [lindex $item 0] {
        port { break }
        node {
          lassign $item - node slot
          set path_pin([input_pin $node $slot]) 1
          set net [lindex $node_out $node]
        }
        flop {
          lassign $item - cell slot
          set path_pin($cell,$slot) 1
          set net -1
          set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]]
          foreach output [dict get $info outputs] {
            set out [tpi::netlist::pin_net $cell $output]
            if {$out >= 0 && [lindex [search $out $scan_out] 0] ne ""} { set net $out }
          }
          if {$net < 0} {
            tpi::input_error "odb: chain $chain stops at flop '[lindex $tpi::netlist::cell_name $cell]'"
          }
        }
      }
    }
  }
}

# cell,pin of input slot of a node
proc tpi::classes::input_pin {node slot} {
  variable node_cell
  set cell [lindex $node_cell $node]
  set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]]
  return $cell,[lindex [dict get $info inputs] $slot]
}

# first scan endpoint reached from a net through buffers and inverters, and
# the path to it as net -> {previous net, {node slot}}
proc tpi::classes::search {start scan_out} {
  variable load
  variable node_out
  variable node_table
  variable node_latch
  variable node_cell
  set previous [dict create $start {-1 {}}]
  set queue [list $start]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach item [lindex $load $net] {
        switch -- [lindex $item 0] {
          node {
            lassign $item - node slot
            if {[lindex $node_latch $node]} {
              if {[depends [lindex $node_table $node] $slot [llength [lindex $tpi::classes::node_in $node]]]} {
                return [list [list $item $net] $previous]
              }
            } elseif {[buffer_shape [lindex $node_cell $node]] && ![dict exists $previous [lindex $node_out $node]]} {
              dict set previous [lindex $node_out $node] [list $net [list $node $slot]]
              lappend next [lindex $node_out $node]
            }
          }
          flop {
            lassign $item - cell slot
            set info [flop_info $cell]
            if {[lindex [dict get $info next_inputs] $slot] eq [dict get $info scan_in]} {
              return [list [list [list flop $cell [dict get $info scan_in]] $net] $previous]
            }
          }
          port {
            if {[string first $scan_out [lindex $item 1]] == 0} {
              return [list [list $item $net] $previous]
            }
          }
        }
      }
    }
    set queue $next
  }
  return [list "" $previous]
}

# constants with tie cells alone and with the held inputs, the cone of macro
# read data, and nets that stay unknown whatever the flops hold
proc tpi::classes::constants {settings} {
  variable tie
  variable held
  variable macro_cone
  variable unknown
  variable order
  variable node_in
  variable node_out
  upvar 0 tpi::netlist::net_driver driver
  upvar 0 tpi::netlist::cell_kind kind
  array unset tie
  array unset held
  array unset macro_cone
  array unset unknown
  foreach {net level} $tpi::netlist::supply_values {
    set tie($net) $level
    set held($net) $level
  }

  set values [held_values $settings]
  foreach port [array names tpi::netlist::port_net] {
    if {$tpi::netlist::port_direction($port) ne "input" || ![dict exists $values $port]} { continue }
    set held($tpi::netlist::port_net($port)) [dict get $values $port]
  }
  evaluate tie
  evaluate held

  set nets [tpi::netlist::net_count]
  for {set net 0} {$net < $nets} {incr net} {
    set source [lindex $driver $net 0]
    if {$source eq ""} {
      if {![info exists held($net)]} { set unknown($net) 1 }
    } elseif {$source >= 0 && [lindex $kind $source] eq "macro"} {
      set macro_cone($net) 1
      set unknown($net) 1
    }
  }
  foreach node $order {
    set out [lindex $node_out $node]
    set any 0
    foreach net [lindex $node_in $node] {
      if {[info exists macro_cone($net)]} { set macro_cone($out) 1 }
      if {[info exists unknown($net)]} { set any 1 }
    }
    if {$any} {
      lassign [difference $node {}] - - - constant
      if {$constant == -2} { set unknown($out) 1 }
    }
  }
}

# input ports and their values in capture; clocks and scan_in bits stay unknown
proc tpi::classes::held_values {settings} {
  set result [dict create]
  variable chain_port
  set clocks [dict get $settings capture_order]
  foreach port [array names tpi::netlist::port_net] {
    if {$tpi::netlist::port_direction($port) ne "input" || $port in $clocks || [info exists chain_port($port)]} { continue }
    dict set result $port 0
  }
  dict set result [dict get $settings test_mode] 1
  dict set result [dict get $settings scan_enable] 0
  dict for {name value} [dict get $settings held] {
    if {[info exists tpi::netlist::port_net($name)]} {
      dict set result $name [expr {$value & 1}]
      continue
    }
    for {set bit 0} {[info exists tpi::netlist::port_net($name\[$bit\])]} {incr bit} {
      dict set result $name\[$bit\] [expr {($value >> $bit) & 1}]
    }
  }
  return $result
}

# Each slot and value pair of stuck forces that input, all of them at once,
# with the held constants fixed, always-unknown inputs unknown and the rest
# free. Returns whether a known output can differ, whether a known output can
# turn unknown, whether the analysis gave up, and the faulty output: 0 or 1
# when constant, -2 when always unknown, else -1. With no pairs nothing is
# forced.
proc tpi::classes::difference {node stuck} {
  variable memo
  if {[info exists memo($node,$stuck)]} { return $memo($node,$stuck) }
  variable node_in
  variable node_table
  variable held
  variable unknown
  set nets [lindex $node_in $node]
  set table [lindex $node_table $node]
  set count [llength $nets]
  set stuck_mask 0
  set stuck_value 0
  foreach {slot value} $stuck {
    set stuck_mask [expr {$stuck_mask | (1 << $slot)}]
    if {$value} { set stuck_value [expr {$stuck_value | (1 << $slot)}] }
  }
  set fixed_mask 0
  set fixed_value 0
  set free {}
  set unknown_mask 0
  set index 0
  foreach net $nets {
    if {($stuck_mask >> $index) & 1} {
    } elseif {[info exists unknown($net)]} {
      set unknown_mask [expr {$unknown_mask | (1 << $index)}]
    } elseif {[info exists held($net)]} {
      set fixed_mask [expr {$fixed_mask | (1 << $index)}]
      if {$held($net)} { set fixed_value [expr {$fixed_value | (1 << $index)}] }
    } else {
      lappend free $index
    }
    incr index
  }
  if {[llength $free] > 12} {
    set memo($node,$stuck) {1 0 1 -1}
    return $memo($node,$stuck)
  }

  # good values of the stuck inputs as pairs of set bits and unknown bits:
  # the constant where held, both values where free, unknown where always unknown
  set goods {{0 0}}
  foreach {slot value} $stuck {
    set net [lindex $nets $slot]
    set bit [expr {1 << $slot}]
    set next {}
    foreach good $goods {
      lassign $good ones open
      if {[info exists unknown($net)]} {
        lappend next [list $ones [expr {$open | $bit}]]
      } elseif {[info exists held($net)]} {
        lappend next [list [expr {$held($net) ? $ones | $bit : $ones}] $open]
      } else {
        lappend next [list $ones $open] [list [expr {$ones | $bit}] $open]
      }
    }
    set goods $next
  }

  # output of each row of the free and stuck inputs: 0, 1 or 2 where the unknown inputs decide it
  array set out {}
  for {set row 0} {$row < (1 << $count)} {incr row} {
    if {($row & $fixed_mask) != $fixed_value} { continue }
    set key [expr {$row & ~$unknown_mask & ~$fixed_mask}]
    set bit [expr {($table >> $row) & 1}]
    if {![info exists out($key)]} {
      set out($key) $bit
    } elseif {$out($key) != $bit} {
      set out($key) 2
    }
  }
  set known 0
  set leak 0
  set seen -3
  foreach key [array names out] {
    if {$key & $stuck_mask} { continue }
    set bad $out([expr {$key | $stuck_value}])
    if {$stuck_mask} {
      foreach good $goods {
        lassign $good ones open
        set part $open
        set value $out([expr {$key | $ones}])
        while {$part} {
          if {$out([expr {$key | $ones | $part}]) != $value} { set value 2 }
          set part [expr {($part - 1) & $open}]
        }
        if {$value != 2 && $bad != 2 && $value != $bad} { set known 1 }
        if {$value != 2 && $bad == 2} { set leak 1 }
      }
    }
    set result [expr {$bad == 2 ? -2 : $bad}]
    set seen [expr {$seen == -3 ? $result : ($seen == $result ? $seen : -1)}]
  }
  set memo($node,$stuck) [list $known $leak 0 [expr {$seen == -3 ? -1 : $seen}]]
  return $memo($node,$stuck)
}

proc tpi::classes::known_one {net} {
  variable held
  expr {[info exists held($net)] && $held($net) == 1}
}

proc tpi::classes::enable_nets {gate} {
  set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $gate]]
  set result {}
  foreach pin [enable_pins $info] { lappend result $pin [tpi::netlist::pin_net $gate $pin] }
  return $result
}

proc tpi::classes::captures {flop} {
  variable flop_gates
  variable held
  foreach gate $flop_gates($flop) {
    set open 0
    foreach {pin net} [enable_nets $gate] {
      if {$net < 0 || ![info exists held($net)] || $held($net) == 1} { set open 1 }
    }
    if {!$open} { return 0 }
  }
  return 1
}

# a clock-gate enable is seen where no other enable of the gate is held at 1
proc tpi::classes::gate_seen {gate pin} {
  variable gate_flops
  if {![info exists gate_flops($gate)]} { return 0 }
  foreach {other net} [enable_nets $gate] {
    if {$other ne $pin && $net >= 0 && [known_one $net]} { return 0 }
  }
  return 1
}

proc tpi::classes::flop_seen {cell slot} {
  set info [flop_info $cell]
  set nets {}
  foreach pin [dict get $info next_inputs] { lappend nets [tpi::netlist::pin_net $cell $pin] }
  expr {[captures $cell] && [sensitizable [dict get $info next] $nets $slot]}
}

proc tpi::classes::flop_depends {cell slot} {
  set info [flop_info $cell]
  depends [dict get $info next] $slot [llength [dict get $info next_inputs]]
}

# nets with a structural path to a capture pin, nets with a path that the
# held constants leave open, and nets that reach a macro input, backwards
proc tpi::classes::observation {} {
  variable load
  variable order
  variable node_in
  variable node_out
  variable node_table
  variable structural
  variable observable
  variable macro_reach
  variable chain_port
  array unset structural
  array unset observable
  array unset macro_reach
  set nets [llength $load]
  for {set net 0} {$net < $nets} {incr net} {
    foreach item [lindex $load $net] {
      switch -- [lindex $item 0] {
        flop {
          lassign $item - cell slot
          if {[flop_depends $cell $slot]} { set structural($net) 1 }
          if {[flop_seen $cell $slot]} { set observable($net) 1 }
        }
        gate {
          lassign $item - cell pin
          set structural($net) 1
          if {[gate_seen $cell $pin]} { set observable($net) 1 }
        }
        port {
          if {[info exists chain_port([lindex $item 1])]} {
            set structural($net) 1
            set observable($net) 1
          }
        }
        macro { set macro_reach($net) 1 }
      }
    }
  }
  foreach node [lreverse $order] {
    set out [lindex $node_out $node]
    set nets [lindex $node_in $node]
    set count [llength $nets]
    set table [lindex $node_table $node]
    set slot 0
    foreach net $nets {
      if {[info exists macro_reach($out)]} { set macro_reach($net) 1 }
      if {[info exists structural($out)] && [depends $table $slot $count]} { set structural($net) 1 }
      if {[info exists observable($out)] && [sensitizable $table $nets $slot]} { set observable($net) 1 }
      incr slot
    }
  }
}

# nets that set SE pins of flops and test enables of clock gates
proc tpi::classes::scan_enable_cone {} {
  variable se_cone
  variable order
  variable node_in
  variable node_out
  upvar 0 tpi::netlist::cell_master master
  array unset se_cone
  foreach cell $tpi::netlist::flops {
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    set net [tpi::netlist::pin_net $cell [dict get $info scan_enable]]
    if {$net >= 0} { set se_cone($net) 1 }
  }
  foreach cell $tpi::netlist::gates {
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    if {![dict exists $info test]} { continue }
    set net [tpi::netlist::pin_net $cell [dict get $info test]]
    if {$net >= 0} { set se_cone($net) 1 }
  }
  foreach node [lreverse $order] {
    if {![info exists se_cone([lindex $node_out $node])]} { continue }
    foreach net [lindex $node_in $node] { set se_cone($net) 1 }
  }
}

# buffer, inverter, {and CONTROLLING RESPONSE} or nothing, from the truth table
proc tpi::classes::shape {cell} {
  variable shapes
  set master [lindex $tpi::netlist::cell_master $cell]
  if {[info exists shapes($master)]} { return $shapes($master) }
  set info [tpi::liberty::cell_info $master]
  set count [llength [dict get $info inputs]]
  set result ""
  if {[llength [dict get $info outputs]] == 1 && $count > 0} {
    set table [tpi::netlist::truth_table $cell [lindex [dict get $info outputs] 0]]
    set last [expr {(1 << $count) - 1}]
    if {$count == 1} {
      if {$table == 2} { set result buffer }
      if {$table == 1} { set result inverter }
    } elseif {$table != 0 && $table != [bits $count]} {
      foreach controlling {0 1} {
        set others [expr {$controlling ? 0 : $last}]
        set response [expr {($table >> ($controlling ? $last : 0)) & 1}]
        if {(($table >> $others) & 1) == $response} { continue }
        set ok 1
        for {set row 0} {$row <= $last && $ok} {incr row} {
          if {$row == $others} { continue }
          if {(($table >> $row) & 1) != $response} { set ok 0 }
        }
        if {$ok} {
          set result [list and $controlling $response]
          break
        }
      }
    }
  }
  set shapes($master) $result
  return $result
}

proc tpi::classes::find {index} {
  variable parent
  while {[lindex $parent $index] != $index} {
    set up [lindex $parent [lindex $parent $index]]
    lset parent $index $up
    set index $up
  }
  return $index
}

proc tpi::classes::join_faults {site_a stuck_a site_b stuck_b} {
  variable parent
  set a [find [expr {2 * $site_a + $stuck_a}]]
  set b [find [expr {2 * $site_b + $stuck_b}]]
  if {$a != $b} { lset parent [expr {max($a, $b)}] [expr {min($a, $b)}] }
}

# fault sites: every port, then every connected pin of every standard cell;
# collapsed faults with the representative and name of each
proc tpi::classes::faults {} {
  variable sites
  variable parent
  variable faults
  variable node_of
  variable node_level
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::cell_pins cell_pins
  upvar 0 tpi::netlist::cell_name cell_name
  set sites {}
  set driver_site [dict create]
  set load_sites [dict create]
  set macro_load [dict create]
  set supplies [dict create {*}$tpi::netlist::supply_values]
  foreach port [lsort [array names tpi::netlist::port_net]] {
    set net $tpi::netlist::port_net($port)
    if {[dict exists $supplies $net]} { continue }
    set output [expr {$tpi::netlist::port_direction($port) eq "input"}]
    if {$output} { dict set driver_site $net [llength $sites] } else { dict lappend load_sites $net [llength $sites] }
    lappend sites [list -1 $port $net $output]
  }
  set count [llength $kind]
  set cell_sites [dict create]
  for {set cell 0} {$cell < $count} {incr cell} {
    if {[lindex $kind $cell] eq "macro"} {
      foreach {pin net} [lindex $cell_pins $cell] {
        if {[lindex $tpi::netlist::net_driver $net 0] != $cell} { dict incr macro_load $net }
      }
      continue
    }
    if {[lindex $kind $cell] eq "filler"} { continue }
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    foreach {pin net} [lindex $cell_pins $cell] {
      set output [expr {[dict get $info pins $pin] eq "output"}]
      if {$output} { dict set driver_site $net [llength $sites] } else { dict lappend load_sites $net [llength $sites] }
      dict lappend cell_sites $cell [list [llength $sites] $pin $output]
      lappend sites [list $cell $pin $net $output]
    }
  }

  # equivalence: buffers, inverters and controlling inputs, and nets with one load
  set parent {}
  for {set index 0} {$index < 2 * [llength $sites]} {incr index} { lappend parent $index }
  dict for {cell list} $cell_sites {
    if {[lindex $kind $cell] ne "comb"} { continue }
    set form [shape $cell]
    if {$form eq ""} { continue }
    set out -1
    set ins {}
    foreach item $list {
      lassign $item site pin output
      if {$output} { set out $site } else { lappend ins $site }
    }
    if {$out < 0} { continue }
    foreach site $ins {
      switch -- [lindex $form 0] {
        buffer { join_faults $site 0 $out 0; join_faults $site 1 $out 1 }
        inverter { join_faults $site 0 $out 1; join_faults $site 1 $out 0 }
        and { join_faults $site [lindex $form 1] $out [lindex $form 2] }
      }
    }
  }
  dict for {net site} $driver_site {
    if {[dict exists $load_sites $net] && [llength [dict get $load_sites $net]] == 1 && ![dict exists $macro_load $net]} {
      set other [lindex [dict get $load_sites $net] 0]
      join_faults $site 0 $other 0
      join_faults $site 1 $other 1
    }
  }

  # representative: latest cell output in level order, else a port, else an input pin
  set best [dict create]
  set name [dict create]
  set total [llength $parent]
  for {set index 0} {$index < $total} {incr index} {
    set root [find $index]
    lassign [lindex $sites [expr {$index / 2}]] cell pin net output
    if {$cell >= 0 && $output} {
      set level [expr {[info exists node_of($net)] ? [lindex $node_level $node_of($net)] : 0}]
      set rank [list 0 [expr {-$level}] [expr {$index / 2}]]
    } else {
      set rank [list [expr {$cell < 0 ? 1 : 2}] 0 [expr {$index / 2}]]
    }
    if {![dict exists $best $root] || [rank_less $rank [lindex [dict get $best $root] 0]]} {
      dict set best $root [list $rank $index]
    }
    set label [expr {$cell < 0 ? "$pin\t-" : "[string map {\\ {}} [lindex $cell_name $cell]]\t$pin"}]\t[expr {$index % 2}]
    if {![dict exists $name $root] || [string compare $label [dict get $name $root]] < 0} {
      dict set name $root $label
    }
  }
  set faults {}
  dict for {root entry} $best {
    lappend faults [list [lindex $entry 1] [dict get $name $root]]
  }
}

proc tpi::classes::rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

# known, none, unknown or undecided: whether a fault can change a known
# value, or can only let unknown macro data through, or does nothing
proc tpi::classes::effect {site stuck} {
  variable node_out
  variable cell_nodes
  lassign $site cell pin net output
  set leak 0
  if {!$output} {
    if {$cell < 0 || [lindex $tpi::netlist::cell_kind $cell] in {flop icg} || ![info exists cell_nodes($cell)]} {
      return known
    }
    set slot [slot_of $cell $pin]
    foreach node $cell_nodes($cell) {
      lassign [difference $node [list $slot $stuck]] known leaks undecided
      if {$leaks} { set leak 1 }
      if {$known} { return [expr {$undecided ? "undecided" : "known"}] }
    }
    return [expr {$leak ? "unknown" : "none"}]
  }

  # a forced net: follow single-valued consequences through the fan-out
  # Nodes are taken level by level, so that each is evaluated once with all
  # of its forced inputs and copies of the fault that meet there can cancel.
  variable node_in
  set effect [force $net $stuck 0]
  while {$effect eq "none" && [array size pending]} {
    set level [tcl::mathfunc::min {*}[array names pending]]
    set nodes $pending($level)
    unset pending($level)
    foreach node $nodes {
      set inputs {}
      set depth 0
      set slot 0
      foreach at [lindex $node_in $node] {
        if {[info exists forced($at)]} {
          lassign $forced($at) value from
          lappend inputs $slot $value
          if {$from >= $depth} { set depth [expr {$from + 1}] }
        }
        incr slot
      }
      lassign [difference $node $inputs] known leaks undecided constant
      if {$leaks} { set leak 1 }
      if {!$known} { continue }
      if {$undecided} { return undecided }
      if {$constant < 0} { return known }
      set effect [force [lindex $node_out $node] $constant $depth]
      if {$effect ne "none"} { break }
    }
  }
  if {$effect ne "none"} { return $effect }
  return [expr {$leak ? "unknown" : "none"}]
}

# force a net for effect and queue the nodes that it feeds
proc tpi::classes::force {net value depth} {
  variable load
  variable node_level
  upvar 1 forced forced width width pending pending queued queued
  if {$depth >= 16 || [incr width($depth)] > 512} { return undecided }
  set forced($net) [list $value $depth]
  foreach item [lindex $load $net] {
    switch -- [lindex $item 0] {
      flop - gate - port { return known }
      node {
        set node [lindex $item 1]
        if {![info exists queued($node)]} {
          set queued($node) 1
          lappend pending([lindex $node_level $node]) $node
        }
      }
    }
  }
  return none
}

proc tpi::classes::slot_of {cell pin} {
  set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]]
  lsearch -exact [dict get $info inputs] $pin
}

proc tpi::classes::site_observation {site} {
  variable structural
  variable observable
  variable macro_reach
  variable chain_port
  variable cell_nodes
  variable node_out
  variable node_in
  variable node_table
  lassign $site cell pin net output
  if {$output} {
    return [list [info exists structural($net)] [info exists observable($net)] [info exists macro_reach($net)]]
  }
  if {$cell < 0} {
    set seen [info exists chain_port($pin)]
    return [list $seen $seen 0]
  }
  switch -- [lindex $tpi::netlist::cell_kind $cell] {
    flop {
      set slot [lsearch -exact [dict get [flop_info $cell] next_inputs] $pin]
      return [list [flop_depends $cell $slot] [flop_seen $cell $slot] 0]
    }
    icg {
      set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]]
      if {$pin ni [enable_pins $info]} { return {0 0 0} }
      return [list 1 [gate_seen $cell $pin] 0]
    }
  }
  set reach 0
  set seen 0
  set reach_macro 0
  if {![info exists cell_nodes($cell)]} { return {0 0 0} }
  set slot [slot_of $cell $pin]
  foreach node $cell_nodes($cell) {
    set out [lindex $node_out $node]
    set table [lindex $node_table $node]
    set nets [lindex $node_in $node]
    if {[info exists structural($out)] && [depends $table $slot [llength $nets]]} { set reach 1 }
    if {[info exists observable($out)] && [sensitizable $table $nets $slot]} { set seen 1 }
    if {[info exists macro_reach($out)]} { set reach_macro 1 }
  }
  return [list $reach $seen $reach_macro]
}

# class of one collapsed fault, or - where it is simulated
proc tpi::classes::classify {site stuck} {
  variable clock_net
  variable shift_net
  variable shift_cell
  variable path_net
  variable path_pin
  variable chain_port
  variable se_cone
  variable cell_nodes
  variable node_out
  variable tie
  variable held
  variable macro_cone
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  lassign $site cell pin net output

  # clock network, where a stuck clock of a chain flop stops the shift
  set clock_pin 0
  if {$cell >= 0 && [lindex $kind $cell] in {flop latch icg}} {
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    if {$pin eq [dict get $info clock]} { set clock_pin 1 }
    if {[lindex $kind $cell] eq "icg" && $pin eq [dict get $info gclk]} { set clock_pin 1 }
  }
  if {$clock_pin || [info exists clock_net($net)]} {
    if {[info exists shift_net($net)] && ($cell < 0 || $output || [info exists shift_cell($cell)])} { return - }
    return clock
  }

  # scan path: chain data and the SE distribution
  set data 0
  if {[info exists path_net($net)]} {
    if {$output} {
      set data 1
    } elseif {$cell < 0} {
      set data [info exists chain_port($pin)]
    } else {
      set data [info exists path_pin($cell,$pin)]
    }
  }
  set control 0
  if {[info exists se_cone($net)]} {
    if {$output} {
      set control 1
    } elseif {$cell >= 0} {
      if {[info exists cell_nodes($cell)]} {
        foreach node $cell_nodes($cell) {
          if {[info exists se_cone([lindex $node_out $node])]} { set control 1 }
        }
      }
      set info [tpi::liberty::cell_info [lindex $master $cell]]
      switch -- [lindex $kind $cell] {
        flop { if {$pin eq [dict get $info scan_enable]} { set control 1 } }
        icg { if {[dict exists $info test] && $pin eq [dict get $info test]} { set control 1 } }
      }
    }
  }
  if {$data || $control} { return scan }

  # constant at the stuck value
  set tied [expr {[info exists tie($net)] && $tie($net) == $stuck}]
  if {!$tied && [info exists held($net)] && $held($net) == $stuck} {
    return [expr {[info exists macro_cone($net)] ? "macro" : "held"}]
  }
  if {$tied} { return tied }

  set effect [effect $site $stuck]
  if {$effect eq "unknown"} { return macro }
  lassign [site_observation $site] reach seen reach_macro
  if {!$reach} { return [expr {$reach_macro ? "macro_input" : "unobserved"}] }
  if {$effect eq "none" || !$seen} { return blocked }
  return -
}

# every collapsed fault of the current netlist as {name class}, sorted by name
proc tpi::classes::run {settings} {
  variable faults
  variable sites
  variable memo
  variable names
  array unset memo
  tpi::netlist::build $settings
  nodes
  loads
  clocks $settings
  chains $settings
  constants $settings
  observation
  scan_enable_cone
  faults
  set rows {}
  foreach fault $faults {
    lassign $fault index label
    lappend rows [list $label [classify [lindex $sites [expr {$index / 2}]] [expr {$index % 2}]]]
  }
  return [lsort -index 0 $rows]
}

proc tpi::classes::counts {rows} {
  variable names
  set result [dict create]
  foreach name $names { dict set result $name 0 }
  foreach row $rows {
    set class [lindex $row 1]
    if {[dict exists $result $class]} { dict incr result $class }
  }
  return $result
}

proc tpi::classes::write {path rows} {
  set handle [open $path w]
  puts $handle "instance\tpin\tstuck\tclass"
  foreach row $rows { puts $handle [join $row \t] }
  close $handle
}
