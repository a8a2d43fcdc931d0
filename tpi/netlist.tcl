namespace eval tpi::netlist {
  # nets
  variable net_name {}
  variable net_id
  variable net_driver {}
  variable net_loads {}
  # cells
  variable cell_name {}
  variable cell_master {}
  variable cell_kind {}
  variable cell_pins {}
  variable cell_id
  # combinational cells in topological order, with their input and output
  # nets in the order of their Liberty model
  variable order {}
  variable cell_inputs {}
  variable cell_outputs {}
  variable level {}
  # ports
  variable port_direction
  variable port_net
  # sequential elements and their clocks
  variable flops {}
  variable latches {}
  variable gates {}
  variable macros {}
  variable clock_of
  variable edge_of
  variable slot_of
  variable gate_of
  variable clocks {}
  variable asynchronous {}
  # net id -> clocks launching into it and clocks capturing from it
  variable launch {}
  variable capture {}
  # flags keyed by net id
  variable flag
  # logic-BIST values: 0, 1, R (random) or X (unknown)
  variable value
  variable open_value
  variable truth
}

proc tpi::netlist::reset {} {
  foreach name {net_name net_driver net_loads cell_name cell_master cell_kind cell_pins order
                cell_inputs cell_outputs level flops latches gates macros clocks asynchronous launch capture} {
    variable $name
    set $name {}
  }
  foreach name {net_id cell_id port_direction port_net clock_of edge_of slot_of gate_of flag value open_value truth} {
    variable $name
    array unset $name
    array set $name {}
  }
}

proc tpi::netlist::build {settings} {
  variable net_name
  variable net_id
  variable net_driver
  variable net_loads
  variable cell_name
  variable cell_master
  variable cell_kind
  variable cell_pins
  variable cell_id
  variable port_direction
  variable port_net
  variable flops
  variable latches
  variable gates
  variable macros
  variable flag
  variable built

  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    tpi::input_error "odb: no block in '[dict get $settings odb]'"
  }

  # A second call on the same unedited block keeps the model. Every edit of
  # the tool adds or removes cells, so the counts show it.
  set stamp [list $block [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] $settings]
  if {[info exists built] && $built eq $stamp} { return }
  reset
  set built $stamp

  # nets and ports
  set supplies {}
  foreach net [$block getNets] {
    set id [llength $net_name]
    switch -- [$net getSigType] {
      POWER { lappend supplies $id 1 }
      GROUND { lappend supplies $id 0 }
    }
    set name [$net getName]
    lappend net_name $name
    set net_id($name) $id
    lappend net_driver {}
    lappend net_loads {}
    if {[$net isDoNotTouch]} { set flag(dont_touch,$id) 1 }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    set name [string map {\\ ""} [$bterm getName]]
    set id $net_id([$net getName])
    set port_net($name) $id
    if {[$bterm getIoType] eq "INPUT"} {
      set port_direction($name) input
      lset net_driver $id [list -1 $name]
    } else {
      set port_direction($name) output
      lset net_loads $id [linsert [lindex $net_loads $id] end [list -1 $name]]
    }
  }

  # instances
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set cell [llength $cell_name]
    set name [$inst getName]
    lappend cell_name $name
    lappend cell_master $master
    set cell_id($name) $cell
    if {[[$inst getMaster] isBlock]} {
      set kind macro
      set info {}
    } elseif {![tpi::liberty::has_cell $master]} {
      if {[llength [signal_iterms $inst]] == 0} {
        set kind filler
        set info {}
      } else {
        tpi::input_error "liberty: master '$master' of instance '$name' is in no Liberty file"
      }
    } else {
      set info [tpi::liberty::cell_info $master]
      set kind [dict get $info kind]
    }
    lappend cell_kind $kind
    set pins {}
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set id $net_id([$net getName])
      dict set pins $pin $id
      if {$info ne "" && [dict exists $info pins $pin]} {
        set direction [dict get $info pins $pin]
      } else {
        set direction [expr {[$iterm getIoType] eq "OUTPUT" ? "output" : "input"}]
      }
      if {$direction eq "output"} {
        if {[lindex $net_driver $id] ne ""} {
          tpi::input_error "odb: net '[lindex $net_name $id]' has two drivers ('$name' pin '$pin')"
        }
        lset net_driver $id [list $cell $pin]
      } else {
        lset net_loads $id [linsert [lindex $net_loads $id] end [list $cell $pin]]
      }
    }
    lappend cell_pins $pins
    if {[$inst isDoNotTouch]} { set flag(dont_touch_cell,$cell) 1 }
    switch -- $kind {
      flop { lappend flops $cell }
      latch { lappend latches $cell }
      icg { lappend gates $cell }
      macro { lappend macros $cell }
    }
  }

  variable supply_values $supplies
  levelize
  trace_clocks $settings
  trace_scan $settings
  trace_test_control $settings
  propagate_values $settings
  flag_macros
  flag_crossings $settings
}

proc tpi::netlist::signal_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    lappend result $iterm
  }
  return $result
}

proc tpi::netlist::pin_net {cell pin} {
  variable cell_pins
  set pins [lindex $cell_pins $cell]
  if {[dict exists $pins $pin]} { return [dict get $pins $pin] }
  return -1
}

proc tpi::netlist::net_of {name} {
  variable net_id
  if {[info exists net_id($name)]} { return $net_id($name) }
  return -1
}

# topological order of combinational and tie cells
proc tpi::netlist::levelize {} {
  variable cell_kind
  variable cell_master
  variable cell_pins
  variable cell_name
  variable net_loads
  variable order
  variable cell_inputs
  variable cell_outputs
  variable level
  set cell_inputs {}
  set cell_outputs {}
  set count [llength $cell_kind]
  set pending [lrepeat $count 0]
  set level [lrepeat $count 0]
  for {set cell 0} {$cell < $count} {incr cell} {
    set kind [lindex $cell_kind $cell]
    set inputs {}
    set outputs {}
    if {$kind in {comb tie}} {
      set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
      set pins [lindex $cell_pins $cell]
      foreach pin [dict get $info inputs] {
        if {![dict exists $pins $pin]} {
          tpi::input_error "odb: input pin '$pin' of instance '[lindex $cell_name $cell]' is not connected"
        }
        lappend inputs [dict get $pins $pin]
      }
      foreach pin [dict get $info outputs] {
        lappend outputs [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : -1}]
      }
    }
    lappend cell_inputs $inputs
    lappend cell_outputs $outputs
  }

  # count combinational fan-in
  set ready {}
  for {set cell 0} {$cell < $count} {incr cell} {
    set kind [lindex $cell_kind $cell]
    if {$kind ni {comb tie}} { continue }
    set number 0
    foreach net [lindex $cell_inputs $cell] {
      if {[comb_driver $net] >= 0} { incr number }
    }
    lset pending $cell $number
    if {$number == 0} { lappend ready $cell }
  }
  set order {}
  while {[llength $ready]} {
    set next {}
    foreach cell $ready {
      lappend order $cell
      set here [lindex $level $cell]
      foreach net [lindex $cell_outputs $cell] {
        if {$net < 0} { continue }
        foreach load [lindex $net_loads $net] {
          set other [lindex $load 0]
          if {$other < 0 || [lindex $cell_kind $other] ni {comb tie}} { continue }
          set left [expr {[lindex $pending $other] - 1}]
          lset pending $other $left
          if {[lindex $level $other] <= $here} { lset level $other [expr {$here + 1}] }
          if {$left == 0} { lappend next $other }
        }
      }
    }
    set ready $next
  }
  for {set cell 0} {$cell < $count} {incr cell} {
    if {[lindex $cell_kind $cell] in {comb tie} && [lindex $pending $cell] > 0} {
      tpi::input_error "odb: combinational loop through instance '[lindex $cell_name $cell]'"
    }
  }
}

# driving cell of a net if it is combinational, else -1
proc tpi::netlist::comb_driver {net} {
  variable net_driver
  variable cell_kind
  set driver [lindex $net_driver $net]
  if {$driver eq ""} { return -1 }
  set cell [lindex $driver 0]
  if {$cell < 0 || [lindex $cell_kind $cell] ni {comb tie}} { return -1 }
  return $cell
}

# buffer 1, inverter -1, anything else 0
proc tpi::netlist::polarity {cell} {
  variable cell_kind
  variable cell_master
  if {[lindex $cell_kind $cell] ne "comb"} { return 0 }
  set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
  if {[llength [dict get $info inputs]] != 1 || [llength [dict get $info outputs]] != 1} { return 0 }
  set table [truth_table $cell [lindex [dict get $info outputs] 0]]
  if {$table == 2} { return 1 }
  if {$table == 1} { return -1 }
  return 0
}

proc tpi::netlist::truth_table {cell output} {
  variable truth
  variable cell_master
  set master [lindex $cell_master $cell]
  if {![info exists truth($master,$output)]} {
    set info [tpi::liberty::cell_info $master]
    set truth($master,$output) [tpi::liberty::parse_function [dict get $info functions $output] [dict get $info inputs]]
  }
  return $truth($master,$output)
}

# clock network, traced back from every clock pin
proc tpi::netlist::trace_clocks {settings} {
  variable flops
  variable latches
  variable gates
  variable macros
  variable cell_master
  variable cell_name
  variable cell_kind
  variable cell_pins
  variable net_driver
  variable net_name
  variable flag
  variable clock_of
  variable edge_of
  variable gate_of
  variable slot_of
  variable clocks
  variable port_net

  set clocks [tpi::timing::clock_sources func]
  set sources {}
  foreach {clock ports} $clocks {
    foreach port $ports {
      if {![info exists port_net($port)]} {
        tpi::input_error "sdc: clock '$clock' of the functional mode has source '$port', which is not a port of the block"
      }
      dict set sources $port $clock
    }
  }

  set order [dict get $settings capture_order]
  foreach cell [concat $flops $latches $gates] {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    set net [pin_net $cell [dict get $info clock]]
    set gate ""
    set inverted 0
    set root ""
    while {$net >= 0} {
      set flag(clock,$net) 1
      set driver [lindex $net_driver $net]
      if {$driver eq ""} { break }
      lassign $driver source pin
      if {$source < 0} {
        if {[dict exists $sources $pin]} { set root [dict get $sources $pin] }
        break
      }
      set kind [lindex $cell_kind $source]
      if {$kind eq "icg"} {
        if {$gate eq ""} { set gate $source }
        set net [pin_net $source [dict get [tpi::liberty::cell_info [lindex $cell_master $source]] clock]]
        continue
      }
      set sense [polarity $source]
      if {$sense == 0} { break }
      if {$sense < 0} { set inverted [expr {!$inverted}] }
      set net [lindex [tpi::netlist::cell_inputs_of $source] 0]
    }
    if {$root eq ""} {
      tpi::input_error "sdc: register '[lindex $cell_name $cell]' is unclocked in the functional mode (no clock of the SDC reaches its clock pin)"
    }
    set clock_of($cell) $root
    set edge [dict get $info edge]
    if {$inverted} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set edge_of($cell) $edge
    set gate_of($cell) $gate
    set position [lsearch -exact $order $root]
    if {$position < 0} {
      tpi::input_error "settings: clock '$root' of '[lindex $cell_name $cell]' is not in capture_order"
    }
    set slot_of($cell) [expr {2 * $position + ($edge eq "fall")}]
  }

  # macro clock pins
  foreach cell $macros {
    foreach {pin net} [lindex $cell_pins $cell] {
      if {[tpi::liberty::has_cell [lindex $cell_master $cell]]} {
        if {[dict exists $tpi::liberty::cells [lindex $cell_master $cell] pins $pin clock]} {
          set flag(clock,$net) 1
        }
      }
    }
  }
  foreach cell $gates {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    set net [pin_net $cell [dict get $info gclk]]
    if {$net >= 0} { set flag(clock,$net) 1 }
    set net [pin_net $cell [dict get $info enable]]
    if {$net >= 0} { set flag(gate_enable,$net) 1 }
  }
  foreach {clock ports} $clocks {
    foreach port $ports { set flag(clock,$port_net($port)) 1 }
  }
}

proc tpi::netlist::cell_inputs_of {cell} {
  variable cell_inputs
  lindex $cell_inputs $cell
}

# scan paths
proc tpi::netlist::trace_scan {settings} {
  variable flops
  variable latches
  variable cell_master
  variable cell_name
  variable net_driver
  variable port_net
  variable port_direction
  variable flag
  set starts {}
  foreach cell $flops {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    if {![dict exists $info scan_in]} {
      set equivalent [tpi::liberty::scan_equivalent [lindex $cell_master $cell]]
      if {$equivalent eq ""} {
        tpi::input_error "liberty: flop master '[lindex $cell_master $cell]' (instance '[lindex $cell_name $cell]') has no scan equivalent"
      }
      tpi::input_error "odb: flop '[lindex $cell_name $cell]' is not scan-replaced (master '[lindex $cell_master $cell]', scan equivalent '$equivalent')"
    }
    set net [pin_net $cell [dict get $info scan_in]]
    if {$net >= 0} { lappend starts $net }
    set net [pin_net $cell [dict get $info scan_enable]]
    if {$net >= 0} { set flag(scan_enable_pin,$net) 1 }
  }
  foreach cell $latches {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    set net [pin_net $cell [dict get $info data]]
    if {$net >= 0} { lappend starts $net }
    set net [pin_net $cell [dict get $info q]]
    if {$net >= 0} { set flag(scan,$net) 1 }
  }
  foreach name [array names port_net] {
    if {[regexp "^([dict get $settings scan_in]|[dict get $settings scan_out])(\\\[\\d+\\\])?$" $name]} {
      set flag(scan,$port_net($name)) 1
      if {$port_direction($name) eq "output"} { lappend starts $port_net($name) }
    }
  }
  foreach net $starts {
    while {$net >= 0} {
      set flag(scan,$net) 1
      set driver [lindex $net_driver $net]
      if {$driver eq "" || [lindex $driver 0] < 0} { break }
      set source [lindex $driver 0]
      if {[polarity $source] == 0} { break }
      set net [lindex [cell_inputs_of $source] 0]
    }
  }
}

# test_mode and scan_enable distribution
proc tpi::netlist::trace_test_control {settings} {
  variable port_net
  variable net_loads
  variable cell_outputs
  variable flag
  foreach key {test_mode scan_enable} {
    set port [dict get $settings $key]
    if {![info exists port_net($port)]} {
      tpi::input_error "odb: port '$port' named by setting '$key' is missing"
    }
    set queue [list $port_net($port)]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[info exists flag(test_control,$net)]} { continue }
      set flag(test_control,$net) 1
      foreach load [lindex $net_loads $net] {
        set cell [lindex $load 0]
        if {$cell >= 0 && [polarity $cell] != 0} {
          lappend queue [lindex $cell_outputs $cell 0]
        }
      }
    }
  }
}

# Logic-BIST values in capture. The real pass holds every input as the
# sequence does. The open pass keeps only test_mode and scan_enable fixed,
# so it shows where macro read data could go if a control point opened a path.
proc tpi::netlist::propagate_values {settings} {
  variable value
  variable open_value
  variable port_net
  variable port_direction
  variable flag
  variable net_name
  array unset value
  array unset open_value
  set held [dict get $settings held]
  foreach port [dict keys $held] {
    if {![info exists port_net($port)] || $port_direction($port) ne "input"} {
      tpi::input_error "settings: held input '$port' is not an input port of the block"
    }
  }
  set test_mode [dict get $settings test_mode]
  set scan_enable [dict get $settings scan_enable]
  foreach port [array names port_net] {
    if {$port_direction($port) ne "input"} { continue }
    set net $port_net($port)
    if {[info exists flag(clock,$net)] || [info exists flag(scan,$net)]} { continue }
    if {$port eq $test_mode} {
      set value($net) 1
      set open_value($net) 1
    } elseif {$port eq $scan_enable} {
      set value($net) 0
      set open_value($net) 0
    } elseif {[dict exists $held $port]} {
      set value($net) [dict get $held $port]
    } else {
      set value($net) 0
    }
  }
  variable supply_values
  foreach {net level} $supply_values {
    set value($net) $level
    set open_value($net) $level
  }
  evaluate value 1
  evaluate open_value 0
}

proc tpi::netlist::evaluate {array_name real} {
  upvar 0 tpi::netlist::$array_name values
  variable order
  variable cell_kind
  variable cell_master
  variable cell_inputs
  variable cell_outputs
  variable macros
  variable cell_pins
  variable net_driver
  variable flag
  foreach cell $macros {
    foreach {pin net} [lindex $cell_pins $cell] {
      set driver [lindex $net_driver $net]
      if {[lindex $driver 0] == $cell} { set values($net) X }
    }
  }
  foreach cell $order {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    if {[lindex $cell_kind $cell] eq "tie"} {
      set net [lindex $cell_outputs $cell 0]
      if {$net >= 0} { set values($net) [expr {$real ? [dict get $info value] : "R"}] }
      continue
    }
    set inputs [lindex $cell_inputs $cell]
    set count [llength $inputs]
    set known {}
    set unknown {}
    set index 0
    foreach net $inputs {
      set current [expr {[info exists values($net)] ? $values($net) : "R"}]
      if {$current in {0 1}} {
        lappend known $index $current
      } elseif {$current eq "X"} {
        lappend unknown $index
      }
      incr index
    }
    if {[llength $known] == 0 && [llength $unknown] == 0} { continue }
    foreach output [dict get $info outputs] net [lindex $cell_outputs $cell] {
      if {$net < 0} { continue }
      set table [truth_table $cell $output]
      foreach {index level} $known {
        set table [tpi::liberty::cofactor $table $index $level $count]
      }
      set mask [expr {(1 << (1 << $count)) - 1}]
      if {$table == 0} {
        set values($net) 0
      } elseif {$table == $mask} {
        set values($net) 1
      } else {
        foreach index $unknown {
          if {[tpi::liberty::depends $table $index $count]} {
            set values($net) X
            break
          }
        }
      }
    }
  }
}

# macro pins, unknown region and read-data gates
proc tpi::netlist::flag_macros {} {
  variable macros
  variable cell_pins
  variable net_driver
  variable net_loads
  variable order
  variable cell_inputs
  variable cell_outputs
  variable open_value
  variable value
  variable flag
  foreach cell $macros {
    foreach {pin net} [lindex $cell_pins $cell] {
      if {[lindex $net_driver $net 0] == $cell} {
        set flag(macro_output,$net) 1
      } else {
        set flag(macro_input,$net) 1
      }
    }
  }
  foreach net [array names open_value] {
    if {$open_value($net) eq "X"} { set flag(unknown,$net) 1 }
  }
  foreach cell $order {
    set touched 0
    foreach net [lindex $cell_inputs $cell] {
      if {[info exists flag(unknown,$net)]} { set touched 1 }
    }
    if {!$touched} { continue }
    set blocked 0
    foreach net [lindex $cell_outputs $cell] {
      if {$net >= 0 && ![info exists flag(unknown,$net)]} { set blocked 1 }
    }
    if {$blocked} {
      foreach net [concat [lindex $cell_inputs $cell] [lindex $cell_outputs $cell]] {
        if {$net >= 0} { set flag(read_gate,$net) 1 }
      }
    }
  }
}

# crossings and synchroniser stages
proc tpi::netlist::flag_crossings {settings} {
  variable flops
  variable clock_of
  variable cell_master
  variable cell_pins
  variable order
  variable cell_inputs
  variable cell_outputs
  variable net_driver
  variable net_loads
  variable cell_kind
  variable flag
  variable clocks
  variable asynchronous
  variable launch
  variable capture
  set launch [dict create]
  set capture [dict create]
  set asynchronous [tpi::timing::asynchronous_pairs func]
  if {[llength $asynchronous] == 0} { return }
  set names [dict keys $clocks]

  # clocks that launch into each net, forward
  foreach cell $flops {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    set net [pin_net $cell [dict get $info q]]
    if {$net >= 0} { dict set launch $net [list $clock_of($cell)] }
  }
  foreach cell $order {
    set from {}
    foreach net [lindex $cell_inputs $cell] {
      if {[dict exists $launch $net]} { lappend from {*}[dict get $launch $net] }
    }
    if {[llength $from] == 0} { continue }
    set from [lsort -unique $from]
    foreach net [lindex $cell_outputs $cell] {
      if {$net >= 0} { dict set launch $net $from }
    }
  }

  # clocks that capture from each net, backward
  # Every list is kept free of repeats. Appending without them made the
  # lists grow with the number of paths, which explodes on reconvergent logic.
  foreach cell $flops {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    set net [pin_net $cell [dict get $info data]]
    if {$net >= 0} { add_clocks capture $net [list $clock_of($cell)] }
  }
  foreach cell [lreverse $order] {
    set to {}
    foreach net [lindex $cell_outputs $cell] {
      if {$net >= 0 && [dict exists $capture $net]} { lappend to {*}[dict get $capture $net] }
    }
    if {[llength $to] == 0} { continue }
    set to [lsort -unique $to]
    foreach net [lindex $cell_inputs $cell] { add_clocks capture $net $to }
  }

  dict for {net from} $launch {
    if {![dict exists $capture $net]} { continue }
    foreach a $from {
      foreach b [dict get $capture $net] {
        if {[list $a $b] in $asynchronous} { set flag(crossing,$net) 1 }
      }
    }
  }

  # a first stage captures only from asynchronous clocks, and its output
  # is the second stage's input
  set first_outputs {}
  foreach cell $flops {
    set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
    set data [pin_net $cell [dict get $info data]]
    if {$data < 0 || ![dict exists $launch $data]} { continue }
    set first 1
    foreach a [dict get $launch $data] {
      if {[list $a $clock_of($cell)] ni $asynchronous} { set first 0 }
    }
    if {!$first} { continue }
    set flag(sync,$data) 1
    set output [pin_net $cell [dict get $info q]]
    if {$output >= 0} {
      set flag(sync,$output) 1
      lappend first_outputs $output
    }
  }

  # Logic between the stages is the combinational fan-out of a first stage
  # where it reaches the D pin of one register alone. A crossing register
  # whose output spreads into wide logic is no synchroniser stage there.
  set side {}
  foreach output $first_outputs {
    set cells {}
    set nets {}
    set registers {}
    set pending [list $output]
    while {[llength $pending] && [dict size $registers] < 2} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $nets $net]} { continue }
      dict set nets $net 1
      foreach load [lindex $net_loads $net] {
        lassign $load cell pin
        if {$cell < 0} { continue }
        if {[lindex $cell_kind $cell] eq "comb"} {
          dict set cells $cell 1
          foreach next [lindex $cell_outputs $cell] {
            if {$next >= 0} { lappend pending $next }
          }
        } elseif {[lindex $cell_kind $cell] eq "flop"} {
          set info [tpi::liberty::cell_info [lindex $cell_master $cell]]
          if {$pin eq [dict get $info data]} { dict set registers $cell 1 }
        }
      }
    }
    if {[dict size $registers] != 1 || [llength $pending]} { continue }
    foreach net [dict keys $nets] { set flag(sync,$net) 1 }
    foreach cell [dict keys $cells] {
      foreach input [lindex $cell_inputs $cell] {
        if {$input >= 0 && ![dict exists $nets $input]} { lappend side $input }
      }
    }
  }

  # A control point on any net that feeds that logic, such as a reset gate's
  # input, would change what the second stage captures in test mode.
  while {[llength $side]} {
    set net [lindex $side end]
    set side [lrange $side 0 end-1]
    if {[info exists flag(sync,$net)] || [info exists flag(sync_side,$net)]} { continue }
    set flag(sync_side,$net) 1
    set cell [comb_driver $net]
    if {$cell < 0} { continue }
    foreach input [lindex $cell_inputs $cell] {
      if {$input >= 0} { lappend side $input }
    }
  }
}

proc tpi::netlist::add_clocks {dict_name net clocks} {
  upvar 1 $dict_name table
  if {[dict exists $table $net]} {
    set clocks [concat [dict get $table $net] $clocks]
  }
  dict set table $net [lsort -unique $clocks]
}

# lookups
proc tpi::netlist::has {name net} {
  variable flag
  info exists flag($name,$net)
}

proc tpi::netlist::cell_has {name cell} {
  variable flag
  info exists flag($name,$cell)
}

proc tpi::netlist::name {net} {
  variable net_name
  lindex $net_name $net
}

proc tpi::netlist::net_count {} {
  variable net_name
  llength $net_name
}

proc tpi::netlist::functional_flops {} {
  variable flops
  variable cell_name
  set count 0
  foreach cell $flops {
    if {![string match tpi_ff_* [lindex $cell_name $cell]]} { incr count }
  }
  return $count
}
