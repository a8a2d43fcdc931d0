namespace eval tpi::cop {
  variable patterns 32768
  # per net
  variable C {}
  variable O {}
  variable Cpre {}
  variable Opre {}
  variable base {}
  variable term {}
  variable counted {}
  variable Cbar {}
  variable Obar {}
  # per cell: compiled model and the observability of each input pin
  variable forward {}
  variable backward {}
  variable adjoint {}
  variable derivative {}
  variable pinO {}
  variable late {}
  variable late_readers {}
  variable early {}
  variable early_pre {}
  # points in the model: net -> c0|c1, net -> observability of the tap
  variable control
  variable observe
  # net -> list of {cell position} comb loads; net -> {D nets of gated flops}
  variable comb_loads {}
  variable gated_by {}
  variable endpoint_loads {}
  variable level_of {}
  variable undo {}
  variable logging 0
  # propagation stops where a probability moves by less than this share of
  # its distance from 0 or 1
  variable tolerance 1e-4
  variable enable_of {}
  variable net_level {}
  variable stem_keep {}
  variable pin_keep {}
  variable controlling
  # source 1-probabilities set from outside the model, by net, for probing
  variable source
  variable models
}

# compiled procedures of one master
proc tpi::cop::compile {master} {
  variable models
  if {[info exists models($master)]} { return $models($master) }
  set key [array size models]
  set info [tpi::liberty::cell_info $master]
  set inputs [dict get $info inputs]
  set outputs [dict get $info outputs]
  set count [llength $inputs]
  set arguments {}
  for {set i 0} {$i < $count} {incr i} { lappend arguments p$i }
  set queues {}
  set weights {}
  for {set m 0} {$m < [llength $outputs]} {incr m} { lappend queues q$m }
  for {set i 0} {$i < $count} {incr i} { lappend weights w$i }

  set tables {}
  set probability {}
  set sensitise {}
  foreach output $outputs {
    set table [tpi::liberty::parse_function [dict get $info functions $output] $inputs]
    lappend tables $table
    lappend probability [tpi::liberty::probability_expression $table $count]
    set row {}
    for {set i 0} {$i < $count} {incr i} {
      set difference [expr {[tpi::liberty::cofactor $table $i 0 $count] ^ [tpi::liberty::cofactor $table $i 1 $count]}]
      lappend row $difference
    }
    lappend sensitise $row
  }

  # forward: 1-probability of every output
  set body "list"
  foreach text $probability { append body " \[expr {$text}\]" }
  proc ::tpi::cop::f$key $arguments $body

  # backward: observability of every input from the outputs' observability
  set body ""
  for {set i 0} {$i < $count} {incr i} {
    set factors {}
    for {set m 0} {$m < [llength $outputs]} {incr m} {
      set s [tpi::liberty::probability_expression [lindex $sensitise $m $i] $count]
      append body "set s${m}_$i \[expr {$s}\]\n"
      lappend factors "(1.0-\$s${m}_$i*\$q$m)"
    }
    append body "set o$i \[expr {1.0-[join $factors *]}\]\n"
  }
  set result "list"
  for {set i 0} {$i < $count} {incr i} { append result " \$o$i" }
  append body $result
  proc ::tpi::cop::b$key [concat $arguments $queues] $body

  # adjoint of backward: weights are the adjoints of the input observabilities
  set body ""
  for {set l 0} {$l < $count} {incr l} { append body "set c$l 0.0\n" }
  for {set m 0} {$m < [llength $outputs]} {incr m} { append body "set g$m 0.0\n" }
  for {set i 0} {$i < $count} {incr i} {
    append body "if {\$w$i != 0.0} {\n"
    for {set m 0} {$m < [llength $outputs]} {incr m} {
      set table [lindex $sensitise $m $i]
      append body "set s${m}_$i \[expr {[tpi::liberty::probability_expression $table $count]}\]\n"
    }
    for {set m 0} {$m < [llength $outputs]} {incr m} {
      set others {}
      for {set n 0} {$n < [llength $outputs]} {incr n} {
        if {$n != $m} { lappend others "(1.0-\$s${n}_$i*\$q$n)" }
      }
      set rest [expr {[llength $others] ? [join $others *] : "1.0"}]
      append body "set r $rest\n"
      append body "set g$m \[expr {\$g$m + \$w$i*\$s${m}_$i*\$r}\]\n"
      set table [lindex $sensitise $m $i]
      for {set l 0} {$l < $count} {incr l} {
        if {$l == $i || ![tpi::liberty::depends $table $l $count]} { continue }
        set one [tpi::liberty::probability_expression [tpi::liberty::cofactor $table $l 1 $count] $count]
        set zero [tpi::liberty::probability_expression [tpi::liberty::cofactor $table $l 0 $count] $count]
        append body "set c$l \[expr {\$c$l + \$w$i*\$q$m*\$r*(($one)-($zero))}\]\n"
      }
    }
    append body "}\n"
  }
  set result "list \[list"
  for {set l 0} {$l < $count} {incr l} { append result " \$c$l" }
  append result "\] \[list"
  for {set m 0} {$m < [llength $outputs]} {incr m} { append result " \$g$m" }
  append result "\]"
  append body $result
  proc ::tpi::cop::a$key [concat $arguments $queues $weights] $body

  # derivative of every output probability against every input, output-major
  set body "list"
  foreach table $tables {
    for {set l 0} {$l < $count} {incr l} {
      if {![tpi::liberty::depends $table $l $count]} { append body " 0.0"; continue }
      set one [tpi::liberty::probability_expression [tpi::liberty::cofactor $table $l 1 $count] $count]
      set zero [tpi::liberty::probability_expression [tpi::liberty::cofactor $table $l 0 $count] $count]
      append body " \[expr {($one)-($zero)}\]"
    }
  }
  proc ::tpi::cop::d$key $arguments $body

  set models($master) $key
  return $key
}

# logic-BIST view, built after tpi::netlist::build
proc tpi::cop::init {settings} {
  variable patterns
  variable forward
  variable backward
  variable adjoint
  variable derivative
  variable pinO
  variable late
  variable control
  variable observe
  variable comb_loads
  variable gated_by
  variable endpoint_loads
  variable base
  variable level_of
  variable counted
  variable C
  variable O
  upvar 0 tpi::netlist::order order
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::net_loads loads
  upvar 0 tpi::netlist::cell_name names

  set patterns [dict get $settings patterns]
  array unset control
  array unset observe
  array set control {}
  array set observe {}
  set nets [tpi::netlist::net_count]
  set cells [llength $kind]

  set forward [lrepeat $cells ""]
  set backward [lrepeat $cells ""]
  set adjoint [lrepeat $cells ""]
  set derivative [lrepeat $cells ""]
  set pinO [lrepeat $cells {}]
  set level_of [lrepeat $cells 0]
  set position 0
  foreach cell $order {
    lset level_of $cell [lindex $tpi::netlist::level $cell]
    if {[lindex $kind $cell] ne "comb"} { continue }
    set key [compile [lindex $master $cell]]
    lset forward $cell ::tpi::cop::f$key
    lset backward $cell ::tpi::cop::b$key
    lset adjoint $cell ::tpi::cop::a$key
    lset derivative $cell ::tpi::cop::d$key
    lset pinO $cell [lrepeat [llength [lindex $inputs $cell]] 0.0]
  }

  # comb loads and fixed endpoint observabilities
  set comb_loads [lrepeat $nets {}]
  set base [lrepeat $nets 0.0]
  set endpoint_loads [lrepeat $nets {}]
  set counted [lrepeat $nets 1]
  set gated_by [dict create]
  for {set cell 0} {$cell < $cells} {incr cell} {
    if {[lindex $kind $cell] ne "comb"} { continue }
    set index 0
    foreach net [lindex $inputs $cell] {
      lset comb_loads $net [linsert [lindex $comb_loads $net] end [list $cell $index]]
      incr index
    }
  }
  for {set net 0} {$net < $nets} {incr net} {
    if {[tpi::netlist::has clock $net]} { lset counted $net 0 }
  }
  foreach {net level} $tpi::netlist::supply_values { lset counted $net 0 }
  variable net_level [lrepeat $nets -1]
  for {set net 0} {$net < $nets} {incr net} {
    set cell [tpi::netlist::comb_driver $net]
    if {$cell >= 0 && [lindex $backward $cell] ne ""} { lset net_level $net [lindex $level_of $cell] }
  }
  refresh_endpoints
  enable_map
  capture_sequence $settings
  collapse
  set C [lrepeat $nets 0.5]
  set O [lrepeat $nets 0.0]
  sweep
}

# observability of every pin that is not a combinational input
proc tpi::cop::endpoint_observability {cell pin} {
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  variable C
  if {$cell < 0} { return 0.0 }
  set info [tpi::liberty::cell_info [lindex $master $cell]]
  switch -- [lindex $kind $cell] {
    flop {
      if {$pin ne [dict get $info data]} { return 0.0 }
      set gate $tpi::netlist::gate_of($cell)
      if {$gate eq ""} { return 1.0 }
      return [gate_open $gate]
    }
    latch {
      set q [tpi::netlist::pin_net $cell [dict get $info q]]
      if {$pin ne [dict get $info data] || ($q >= 0 && [tpi::netlist::has scan $q])} { return 0.0 }
      return 1.0
    }
    icg {
      if {$pin eq [dict get $info enable]} { return 0.5 }
      return 0.0
    }
  }
  return 0.0
}

# probability that a clock gate passes the capture edge
proc tpi::cop::gate_open {gate {values ""}} {
  variable C
  upvar 0 tpi::netlist::cell_master master
  if {$values eq ""} { set values $C }
  set info [tpi::liberty::cell_info [lindex $master $gate]]
  set enable [tpi::netlist::pin_net $gate [dict get $info enable]]
  set open [expr {$enable >= 0 && [llength $values] ? [lindex $values $enable] : 1.0}]
  if {[dict exists $info test]} {
    set test [tpi::netlist::pin_net $gate [dict get $info test]]
    if {$test >= 0 && [llength $values]} {
      set open [expr {1.0 - (1.0 - $open) * (1.0 - [lindex $values $test])}]
    }
  }
  return $open
}

proc tpi::cop::refresh_endpoints {} {
  variable base
  variable endpoint_loads
  variable gated_by
  variable observe
  upvar 0 tpi::netlist::net_loads loads
  upvar 0 tpi::netlist::cell_kind kind
  set nets [llength $loads]
  for {set net 0} {$net < $nets} {incr net} {
    set keep 1.0
    set list {}
    foreach load [lindex $loads $net] {
      lassign $load cell pin
      if {$cell >= 0 && [lindex $kind $cell] eq "comb"} { continue }
      set value [endpoint_observability $cell $pin]
      lappend list $value
      set keep [expr {$keep * (1.0 - $value)}]
      if {$cell >= 0 && [lindex $kind $cell] eq "flop" && $tpi::netlist::gate_of($cell) ne "" &&
          $pin eq [dict get [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]] data]} {
        dict set gated_by $net $tpi::netlist::gate_of($cell)
      }
    }
    if {[info exists observe($net)]} { set keep [expr {$keep * (1.0 - $observe($net))}] }
    lset base $net [expr {1.0 - $keep}]
    lset endpoint_loads $net $list
  }
}

# A flop that captures later than a flop of its fan-in sees that flop's
# captured value, so a gate whose fan-out reaches a later slot reads the
# earlier flop through the controllability of its D net.
proc tpi::cop::capture_sequence {settings} {
  variable late
  variable late_readers {}
  upvar 0 tpi::netlist::order order
  upvar 0 tpi::netlist::cell_outputs outputs
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::net_loads loads
  upvar 0 tpi::netlist::net_driver driver
  upvar 0 tpi::netlist::cell_kind kind
  set late {}
  set nets [llength $loads]
  set slot [lrepeat $nets -1]
  foreach cell $tpi::netlist::flops {
    set info [tpi::liberty::cell_info [lindex $master $cell]]
    set net [tpi::netlist::pin_net $cell [dict get $info data]]
    if {$net >= 0 && $tpi::netlist::slot_of($cell) > [lindex $slot $net]} {
      lset slot $net $tpi::netlist::slot_of($cell)
    }
  }
  foreach cell [lreverse $order] {
    set worst -1
    foreach net [lindex $outputs $cell] {
      if {$net >= 0 && [lindex $slot $net] > $worst} { set worst [lindex $slot $net] }
    }
    if {$worst < 0} { continue }
    set index 0
    foreach net [lindex $inputs $cell] {
      if {[lindex $slot $net] < $worst} { lset slot $net $worst }
      set source [lindex $driver $net 0]
      if {$source ne "" && $source >= 0 && [lindex $kind $source] eq "flop" &&
          $tpi::netlist::slot_of($source) < $worst} {
        set info [tpi::liberty::cell_info [lindex $master $source]]
        set data [tpi::netlist::pin_net $source [dict get $info data]]
        set pin [lindex $driver $net 1]
        set invert [expr {[dict exists $info inverting $pin] ? [dict get $info inverting $pin] : 0}]
        if {$data >= 0} {
          set gate $tpi::netlist::gate_of($source)
          if {$gate eq ""} { set gate -1 }
          dict lappend late $cell $index $data $invert $gate
          dict lappend late_readers $data $cell
          if {$gate >= 0} {
            set ginfo [tpi::liberty::cell_info [lindex $master $gate]]
            foreach key {enable test} {
              if {![dict exists $ginfo $key]} { continue }
              set pin [tpi::netlist::pin_net $gate [dict get $ginfo $key]]
              if {$pin >= 0} { dict lappend late_readers $pin $cell }
            }
          }
        }
      }
      incr index
    }
  }
}

# source values
proc tpi::cop::seed {} {
  variable C
  variable source
  upvar 0 tpi::netlist::net_driver driver
  upvar 0 tpi::netlist::value value
  set nets [llength $driver]
  for {set net 0} {$net < $nets} {incr net} {
    set cell [tpi::netlist::comb_driver $net]
    if {$cell >= 0 && [lindex $tpi::netlist::cell_kind $cell] ne "tie"} { continue }
    if {[info exists source($net)]} {
      lset C $net $source($net)
    } elseif {[info exists value($net)] && $value($net) in {0 1}} {
      lset C $net [expr {double($value($net))}]
    } else {
      lset C $net 0.5
    }
  }
}

# input 1-probabilities of a cell as its outputs see them in capture, and
# the positions read through an earlier flop's D net
proc tpi::cop::cell_values {cell} {
  variable C
  variable early
  variable late
  set values {}
  foreach net [lindex $tpi::netlist::cell_inputs $cell] { lappend values [lindex $C $net] }
  if {[dict exists $late $cell]} {
    foreach {index data invert gate} [dict get $late $cell] {
      set v [lindex $early $data]
      if {$gate >= 0} {
        # a gated flop keeps its shifted-in bit when its gate stays shut
        set open [gate_open $gate $early]
        set v [expr {$open * $v + (1.0 - $open) * 0.5}]
      }
      lset values $index [expr {$invert ? 1.0 - $v : $v}]
    }
  }
  return $values
}

proc tpi::cop::late_positions {cell} {
  variable late
  if {![dict exists $late $cell]} { return {} }
  set result {}
  foreach {index data invert gate} [dict get $late $cell] { lappend result $index }
  return $result
}

proc tpi::cop::apply_control {net raw} {
  variable control
  if {![info exists control($net)]} { return $raw }
  if {$control($net) eq "c1"} { return [expr {1.0 - (1.0 - $raw) * 0.5}] }
  return [expr {$raw * 0.5}]
}

# The first pass gives every flop a fresh random value and the second reads
# earlier-capturing flops through their D nets from the first, so each
# capture sees exactly one earlier capture.
proc tpi::cop::forward_pass {sequence} {
  variable C
  variable Cpre
  variable early
  variable forward
  variable late
  variable control
  upvar 0 tpi::netlist::order order
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_outputs outputs
  seed
  set Cpre $C
  foreach net [array names control] {
    lset C $net [apply_control $net [lindex $Cpre $net]]
  }
  foreach cell $order {
    set command [lindex $forward $cell]
    if {$command eq ""} { continue }
    if {$sequence} {
      set values [cell_values $cell]
    } else {
      set values {}
      foreach net [lindex $inputs $cell] { lappend values [lindex $C $net] }
    }
    foreach net [lindex $outputs $cell] value [$command {*}$values] {
      if {$net < 0} { continue }
      lset Cpre $net $value
      if {[info exists control($net)]} { set value [apply_control $net $value] }
      lset C $net $value
    }
  }
  if {!$sequence} {
    variable early_pre
    set early $C
    set early_pre $Cpre
  }
}

# full sweep
proc tpi::cop::sweep {} {
  variable C
  variable O
  variable Cpre
  variable Opre
  variable forward
  variable backward
  variable pinO
  variable late
  variable control
  variable comb_loads
  variable base
  upvar 0 tpi::netlist::order order
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_outputs outputs

  forward_pass 0
  forward_pass 1
  refresh_endpoints

  # observability, outputs first
  set keep [lmap value $base { expr {1.0 - $value} }]
  set O [lrepeat [llength $C] 0.0]
  set Opre $O
  foreach cell [lreverse $order] {
    set command [lindex $backward $cell]
    if {$command eq ""} { continue }
    set queue {}
    foreach net [lindex $outputs $cell] {
      if {$net < 0} { lappend queue 0.0; continue }
      set o [expr {1.0 - [lindex $keep $net]}]
      lset O $net $o
      if {[info exists control($net)]} { set o [expr {$o * 0.5}] }
      lset Opre $net $o
      lappend queue $o
    }
    set result [$command {*}[cell_values $cell] {*}$queue]
    lset pinO $cell $result
    foreach net [lindex $inputs $cell] o $result {
      lset keep $net [expr {[lindex $keep $net] * (1.0 - $o)}]
    }
  }
  set count [llength $C]
  for {set net 0} {$net < $count} {incr net} {
    set cell [tpi::netlist::comb_driver $net]
    if {$cell >= 0 && [lindex $backward $cell] ne ""} { continue }
    set o [expr {1.0 - [lindex $keep $net]}]
    lset O $net $o
    if {[info exists control($net)]} { set o [expr {$o * 0.5}] }
    lset Opre $net $o
  }
  costs
}

# stem and branch faults of one net
proc tpi::cop::net_cost {net} {
  variable observe
  variable C
  variable Cpre
  variable Opre
  variable pinO
  variable patterns
  variable endpoint_loads
  variable comb_loads
  variable counted
  variable stem_keep
  variable pin_keep
  if {![lindex $counted $net]} { return 0.0 }
  set c [lindex $Cpre $net]
  set o [lindex $Opre $net]
  lassign [lindex $stem_keep $net] w0 w1
  set cost [expr {$w0 * pow(1.0 - $c * $o, $patterns) + $w1 * pow(1.0 - (1.0 - $c) * $o, $patterns)}]
  set branches [lindex $comb_loads $net]
  set ends [lindex $endpoint_loads $net]
  # an observation tap is a load of its own, so the other loads' pin faults
  # stand apart from the stem once it is there
  if {[llength $branches] + [llength $ends] + [info exists observe($net)] > 1} {
    set c [lindex $C $net]
    foreach load $branches {
      lassign $load cell index
      set o [lindex $pinO $cell $index]
      lassign [lindex $pin_keep $cell $index] w0 w1
      set cost [expr {$cost + $w0 * pow(1.0 - $c * $o, $patterns) + $w1 * pow(1.0 - (1.0 - $c) * $o, $patterns)}]
    }
    foreach o $ends {
      set cost [expr {$cost + pow(1.0 - $c * $o, $patterns) + pow(1.0 - (1.0 - $c) * $o, $patterns)}]
    }
  }
  return $cost
}

# Faults collapse as in the fault simulator: a fault at an input's
# controlling value is the output's fault, so it is not counted again. On a
# net with one load that is the net's own stem fault.
proc tpi::cop::collapse {} {
  variable comb_loads
  variable endpoint_loads
  variable stem_keep
  variable pin_keep
  variable controlling
  upvar 0 tpi::netlist::cell_kind kind
  upvar 0 tpi::netlist::cell_master master
  upvar 0 tpi::netlist::cell_inputs inputs
  set nets [llength $comb_loads]
  set stem_keep [lrepeat $nets {1.0 1.0}]
  set pin_keep {}
  set cells [llength $kind]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set row {}
    foreach net [lindex $inputs $cell] { lappend row {1.0 1.0} }
    lappend pin_keep $row
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    if {[lindex $kind $cell] ne "comb"} { continue }
    set name [lindex $master $cell]
    if {![info exists controlling($name)]} {
      set info [tpi::liberty::cell_info $name]
      set count [llength [dict get $info inputs]]
      set rules {}
      if {[llength [dict get $info outputs]] == 1} {
        set table [tpi::liberty::parse_function [lindex [dict values [dict get $info functions]] 0] [dict get $info inputs]]
        set mask [expr {(1 << (1 << $count)) - 1}]
        for {set i 0} {$i < $count} {incr i} {
          set pair {}
          foreach v {0 1} {
            set part [tpi::liberty::cofactor $table $i $v $count]
            lappend pair [expr {$part == 0 || $part == $mask}]
          }
          lappend rules $pair
        }
      }
      set controlling($name) $rules
    }
    set index 0
    foreach net [lindex $inputs $cell] rule $controlling($name) {
      if {$rule eq ""} { incr index; continue }
      lassign $rule at0 at1
      set single [expr {[llength [lindex $comb_loads $net]] + [llength [lindex $endpoint_loads $net]] == 1}]
      if {$single} {
        lassign [lindex $stem_keep $net] w0 w1
        lset stem_keep $net [list [expr {$at0 ? 0.0 : $w0}] [expr {$at1 ? 0.0 : $w1}]]
      } else {
        lset pin_keep $cell $index [list [expr {$at0 ? 0.0 : 1.0}] [expr {$at1 ? 0.0 : 1.0}]]
      }
      incr index
    }
  }
}

proc tpi::cop::costs {} {
  variable term
  variable C
  set count [llength $C]
  set term [lrepeat $count 0.0]
  for {set net 0} {$net < $count} {incr net} {
    lset term $net [net_cost $net]
  }
}

proc tpi::cop::total {} {
  variable term
  tcl::mathop::+ 0.0 {*}$term
}

# derivative of one fault's cost against its detection probability
proc tpi::cop::slope {p} {
  variable patterns
  if {$p >= 1.0} { return 0.0 }
  expr {-$patterns * pow(1.0 - $p, $patterns - 1)}
}

# gradients of U by one reverse sweep
proc tpi::cop::gradients {} {
  variable C
  variable O
  variable Cpre
  variable Opre
  variable pinO
  variable adjoint
  variable derivative
  variable comb_loads
  variable endpoint_loads
  variable counted
  variable control
  variable Cbar
  variable Obar
  variable gated_by
  variable stem_keep
  variable pin_keep
  variable observe
  upvar 0 tpi::netlist::order order
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_outputs outputs
  upvar 0 tpi::netlist::cell_master master
  set count [llength $C]
  set barCpre [lrepeat $count 0.0]
  set barCpost [lrepeat $count 0.0]
  set barOpre [lrepeat $count 0.0]
  set barPin {}

  # direct terms of every fault
  for {set net 0} {$net < $count} {incr net} {
    if {![lindex $counted $net]} { continue }
    set c [lindex $Cpre $net]
    set o [lindex $Opre $net]
    lassign [lindex $stem_keep $net] w0 w1
    set g0 [expr {$w0 * [slope [expr {$c * $o}]]}]
    set g1 [expr {$w1 * [slope [expr {(1.0 - $c) * $o}]]}]
    lset barCpre $net [expr {($g0 - $g1) * $o}]
    lset barOpre $net [expr {$g0 * $c + $g1 * (1.0 - $c)}]
    set branches [lindex $comb_loads $net]
    set ends [lindex $endpoint_loads $net]
    if {[llength $branches] + [llength $ends] + [info exists observe($net)] > 1} {
      set c [lindex $C $net]
      set sum 0.0
      foreach load $branches {
        lassign $load cell index
        set o [lindex $pinO $cell $index]
        lassign [lindex $pin_keep $cell $index] w0 w1
        set g0 [expr {$w0 * [slope [expr {$c * $o}]]}]
        set g1 [expr {$w1 * [slope [expr {(1.0 - $c) * $o}]]}]
        set sum [expr {$sum + ($g0 - $g1) * $o}]
        dict set barPin $cell,$index [expr {$g0 * $c + $g1 * (1.0 - $c)}]
      }
      foreach o $ends {
        set g0 [slope [expr {$c * $o}]]
        set g1 [slope [expr {(1.0 - $c) * $o}]]
        set sum [expr {$sum + ($g0 - $g1) * $o}]
      }
      lset barCpost $net $sum
    }
  }

  # adjoint of the backward pass, inputs first
  set barOpost [lrepeat $count 0.0]
  set done [lrepeat $count 0]
  foreach cell $order {
    set command [lindex $adjoint $cell]
    if {$command eq ""} { continue }
    set weights {}
    set values {}
    set index 0
    foreach net [lindex $inputs $cell] {
      if {![lindex $done $net]} {
        set factor [expr {[info exists control($net)] ? 0.5 : 1.0}]
        lset barOpost $net [expr {$factor * [lindex $barOpre $net]}]
        lset done $net 1
      }
      set o [lindex $pinO $cell $index]
      set post [lindex $O $net]
      if {$o < 1.0} {
        set share [expr {(1.0 - $post) / (1.0 - $o)}]
      } else {
        set share [expr {[others $net $cell $index]}]
      }
      set w [expr {[lindex $barOpost $net] * $share}]
      if {[dict exists $barPin $cell,$index]} { set w [expr {$w + [dict get $barPin $cell,$index]}] }
      lappend weights $w
      incr index
    }
    set queue {}
    foreach net [lindex $outputs $cell] {
      lappend queue [expr {$net < 0 ? 0.0 : [lindex $Opre $net]}]
    }
    lassign [$command {*}[cell_values $cell] {*}$queue {*}$weights] sides outs
    set fixed [late_positions $cell]
    set position 0
    foreach net [lindex $inputs $cell] value $sides {
      if {$value != 0.0 && $position ni $fixed} { lset barCpost $net [expr {[lindex $barCpost $net] + $value}] }
      incr position
    }
    foreach net [lindex $outputs $cell] value $outs {
      if {$net >= 0} { lset barOpre $net [expr {[lindex $barOpre $net] + $value}] }
    }
  }
  for {set net 0} {$net < $count} {incr net} {
    if {![lindex $done $net]} {
      set factor [expr {[info exists control($net)] ? 0.5 : 1.0}]
      lset barOpost $net [expr {$factor * [lindex $barOpre $net]}]
    }
  }

  # clock-gate enables scale the observability of their flops' D nets
  dict for {net gate} $gated_by {
    set info [tpi::liberty::cell_info [lindex $master $gate]]
    set enable [tpi::netlist::pin_net $gate [dict get $info enable]]
    if {$enable < 0} { continue }
    set o [lindex $O $net]
    set post $o
    set w [expr {[lindex $barOpost $net] * (1.0 - $post) / max(1e-12, 1.0 - [gate_open $gate])}]
    lset barCpost $enable [expr {[lindex $barCpost $enable] + $w}]
  }

  # adjoint of the forward pass, outputs first
  set barC $barCpost
  foreach cell [lreverse $order] {
    set command [lindex $derivative $cell]
    if {$command eq ""} { continue }
    set values [cell_values $cell]
    set fixed [late_positions $cell]
    set slopes [$command {*}$values]
    set width [llength $values]
    set m 0
    foreach out [lindex $outputs $cell] {
      if {$out >= 0} {
        set factor [expr {[info exists control($out)] ? 0.5 : 1.0}]
        set bar [expr {[lindex $barCpre $out] + $factor * [lindex $barC $out]}]
        lset barCpre $out $bar
        set l 0
        foreach net [lindex $inputs $cell] {
          set d [lindex $slopes [expr {$m * $width + $l}]]
          if {$d != 0.0 && $l ni $fixed} { lset barC $net [expr {[lindex $barC $net] + $bar * $d}] }
          incr l
        }
      }
      incr m
    }
  }
  for {set net 0} {$net < $count} {incr net} {
    if {[tpi::netlist::comb_driver $net] < 0} {
      set factor [expr {[info exists control($net)] ? 0.5 : 1.0}]
      lset barCpre $net [expr {[lindex $barCpre $net] + $factor * [lindex $barC $net]}]
    }
  }
  set Cbar $barCpre
  set Obar $barOpost
}

proc tpi::cop::others {net cell index} {
  variable pinO
  variable comb_loads
  variable base
  set keep [expr {1.0 - [lindex $base $net]}]
  foreach load [lindex $comb_loads $net] {
    lassign $load other position
    if {$other == $cell && $position == $index} { continue }
    set keep [expr {$keep * (1.0 - [lindex $pinO $other $position])}]
  }
  return $keep
}

# incremental update of one point, logged for undo; returns the change of U
# and the nets that moved
proc tpi::cop::change {net kind value} {
  variable C
  variable O
  variable Cpre
  variable Opre
  variable pinO
  variable term
  variable control
  variable observe
  variable forward
  variable backward
  variable comb_loads
  variable base
  variable level_of
  variable net_level
  variable late
  variable early
  variable undo
  variable tolerance
  variable enable_of
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_outputs outputs

  set undo {}
  if {$kind eq "obs"} {
    set old [expr {[info exists observe($net)] ? $observe($net) : ""}]
    lappend undo [list observe $net $old]
    if {$value eq ""} { unset -nocomplain observe($net) } else { set observe($net) $value }
  } else {
    set old [expr {[info exists control($net)] ? $control($net) : ""}]
    lappend undo [list control $net $old]
    if {$value eq ""} { unset -nocomplain control($net) } else { set control($net) $value }
  }

  set touched [dict create $net 1]
  set forward_queue [dict create]
  set cell_queue [dict create]
  set net_queue [dict create]
  dict set net_queue [lindex $net_level $net] $net 1

  # first-pass values, then every reader of a moved D net in a later slot
  if {$kind ne "obs"} {
    variable late_readers
    set moved [early_change $net]
    foreach data $moved {
      if {![dict exists $late_readers $data]} { continue }
      foreach cell [dict get $late_readers $data] {
        dict set forward_queue [lindex $level_of $cell] $cell 1
      }
    }
  }

  # controllability of the site, then its fan-out
  if {$kind ne "obs"} {
    set new [apply_control $net [lindex $Cpre $net]]
    if {abs($new - [lindex $C $net]) > 1e-15} {
      lappend undo [list C $net [lindex $C $net]]
      lset C $net $new
      foreach load [lindex $comb_loads $net] {
        set cell [lindex $load 0]
        dict set forward_queue [lindex $level_of $cell] $cell 1
      }
    }
  } else {
    lappend undo [list base $net [lindex $base $net]]
    set keep 1.0
    foreach o [lindex $tpi::cop::endpoint_loads $net] { set keep [expr {$keep * (1.0 - $o)}] }
    if {$value ne ""} { set keep [expr {$keep * (1.0 - $value)}] }
    lset base $net [expr {1.0 - $keep}]
  }

  while {[dict size $forward_queue]} {
    set level [tcl::mathfunc::min {*}[dict keys $forward_queue]]
    set cells [dict keys [dict get $forward_queue $level]]
    dict unset forward_queue $level
    foreach cell $cells {
      dict set cell_queue $level $cell 1
      set values [cell_values $cell]
      foreach out [lindex $outputs $cell] raw [[lindex $forward $cell] {*}$values] {
        if {$out < 0} { continue }
        set post $raw
        if {[info exists control($out)]} {
          set post [expr {$control($out) eq "c1" ? 0.5 + 0.5 * $raw : 0.5 * $raw}]
        }
        set old [lindex $C $out]
        if {abs($post - $old) <= $tolerance * min($old, 1.0 - $old) + 1e-15} { continue }
        lappend undo [list Cpre $out [lindex $Cpre $out]] [list C $out $old]
        lset Cpre $out $raw
        lset C $out $post
        dict set touched $out 1
        foreach load [lindex $comb_loads $out] {
          set next [lindex $load 0]
          dict set forward_queue [lindex $level_of $next] $next 1
        }
        if {[dict exists $enable_of $out]} {
          foreach data [dict get $enable_of $out] {
            lappend undo [list base $data [lindex $base $data]] \
              [list endpoint_loads $data [lindex $tpi::cop::endpoint_loads $data]]
            lset base $data [recompute_base $data]
            dict set net_queue [lindex $net_level $data] $data 1
          }
        }
      }
    }
  }

  # observability, outputs first: at each level the nets driven from it are
  # settled once from all their loads, then the cells of that level
  while {[dict size $net_queue] || [dict size $cell_queue]} {
    set level [tcl::mathfunc::max {*}[dict keys $net_queue] {*}[dict keys $cell_queue]]
    if {[dict exists $net_queue $level]} {
      set nets [dict keys [dict get $net_queue $level]]
      dict unset net_queue $level
      foreach current $nets {
        dict set touched $current 1
        set keep [expr {1.0 - [lindex $base $current]}]
        foreach load [lindex $comb_loads $current] {
          set keep [expr {$keep * (1.0 - [lindex $pinO [lindex $load 0] [lindex $load 1]])}]
        }
        set o [expr {1.0 - $keep}]
        set pre [expr {[info exists control($current)] ? $o * 0.5 : $o}]
        set old [lindex $O $current]
        set oldpre [lindex $Opre $current]
        if {abs($o - $old) <= $tolerance * $old + 1e-15 && abs($pre - $oldpre) <= $tolerance * $oldpre + 1e-15} {
          continue
        }
        lappend undo [list O $current $old] [list Opre $current $oldpre]
        lset O $current $o
        lset Opre $current $pre
        if {$level >= 0} {
          dict set cell_queue $level [tpi::netlist::comb_driver $current] 1
        }
      }
    }
    if {[dict exists $cell_queue $level]} {
      set cells [dict keys [dict get $cell_queue $level]]
      dict unset cell_queue $level
      foreach cell $cells {
        set queue {}
        foreach out [lindex $outputs $cell] { lappend queue [expr {$out < 0 ? 0.0 : [lindex $Opre $out]}] }
        set result [[lindex $backward $cell] {*}[cell_values $cell] {*}$queue]
        set before [lindex $pinO $cell]
        set moved 0
        foreach input [lindex $inputs $cell] a $before b $result {
          if {abs($a - $b) > $tolerance * $a + 1e-15} {
            set moved 1
            dict set net_queue [lindex $net_level $input] $input 1
          }
        }
        if {!$moved} { continue }
        lappend undo [list pinO $cell $before]
        lset pinO $cell $result
      }
    }
  }

  # cost of every net that moved
  set delta 0.0
  foreach moved [dict keys $touched] {
    set new [net_cost $moved]
    set old [lindex $term $moved]
    if {$new != $old} {
      lappend undo [list term $moved $old]
      lset term $moved $new
      set delta [expr {$delta + $new - $old}]
    }
  }
  return [list $delta [dict keys $touched]]
}

# the same change on the first-pass values, where flops read fresh bits;
# returns the nets that moved
proc tpi::cop::early_change {net} {
  variable early
  variable forward
  variable comb_loads
  variable level_of
  variable control
  variable tolerance
  variable undo
  variable early_pre
  upvar 0 tpi::netlist::cell_inputs inputs
  upvar 0 tpi::netlist::cell_outputs outputs
  set moved {}
  set new [apply_control $net [lindex $early_pre $net]]
  if {abs($new - [lindex $early $net]) <= 1e-15} { return {} }
  lappend undo [list early $net [lindex $early $net]]
  lset early $net $new
  lappend moved $net
  set queue [dict create]
  foreach load [lindex $comb_loads $net] {
    dict set queue [lindex $level_of [lindex $load 0]] [lindex $load 0] 1
  }
  while {[dict size $queue]} {
    set level [tcl::mathfunc::min {*}[dict keys $queue]]
    set cells [dict keys [dict get $queue $level]]
    dict unset queue $level
    foreach cell $cells {
      set values {}
      foreach input [lindex $inputs $cell] { lappend values [lindex $early $input] }
      foreach out [lindex $outputs $cell] raw [[lindex $forward $cell] {*}$values] {
        if {$out < 0} { continue }
        set post $raw
        if {[info exists control($out)]} {
          set post [expr {$control($out) eq "c1" ? 0.5 + 0.5 * $raw : 0.5 * $raw}]
        }
        set old [lindex $early $out]
        if {abs($post - $old) <= $tolerance * min($old, 1.0 - $old) + 1e-15} { continue }
        lappend undo [list early_pre $out [lindex $early_pre $out]] [list early $out $old]
        lset early_pre $out $raw
        lset early $out $post
        lappend moved $out
        foreach load [lindex $comb_loads $out] {
          dict set queue [lindex $level_of [lindex $load 0]] [lindex $load 0] 1
        }
      }
    }
  }
  return $moved
}

proc tpi::cop::recompute_base {net} {
  variable observe
  upvar 0 tpi::netlist::net_loads loads
  upvar 0 tpi::netlist::cell_kind kind
  set keep 1.0
  set list {}
  foreach load [lindex $loads $net] {
    lassign $load cell pin
    if {$cell >= 0 && [lindex $kind $cell] eq "comb"} { continue }
    set value [endpoint_observability $cell $pin]
    lappend list $value
    set keep [expr {$keep * (1.0 - $value)}]
  }
  lset tpi::cop::endpoint_loads $net $list
  if {[info exists observe($net)]} { set keep [expr {$keep * (1.0 - $observe($net))}] }
  return [expr {1.0 - $keep}]
}

proc tpi::cop::rollback {} {
  variable undo
  foreach entry [lreverse $undo] {
    lassign $entry name index old
    switch -- $name {
      control - observe {
        variable $name
        if {$old eq ""} { unset -nocomplain ${name}($index) } else { set ${name}($index) $old }
      }
      default {
        variable $name
        lset $name $index $old
      }
    }
  }
  set undo {}
}

# the model with exactly these points {net kind value}, from one full sweep
proc tpi::cop::reset {points} {
  variable control
  variable observe
  variable undo {}
  array unset control
  array unset observe
  foreach point $points {
    lassign $point net kind value
    if {$kind eq "obs"} {
      set observe($net) [expr {$value eq "" ? 1.0 : $value}]
    } else {
      set control($net) $kind
    }
  }
  sweep
}

# change of U for one point, undone afterwards
proc tpi::cop::trial {net kind value} {
  set result [change $net $kind $value]
  rollback
  return $result
}

proc tpi::cop::enable_map {} {
  variable gated_by
  upvar 0 tpi::netlist::cell_master master
  set map [dict create]
  dict for {net gate} $gated_by {
    set info [tpi::liberty::cell_info [lindex $master $gate]]
    foreach key {enable test} {
      if {![dict exists $info $key]} { continue }
      set enable [tpi::netlist::pin_net $gate [dict get $info $key]]
      if {$enable >= 0} { dict lappend map $enable $net }
    }
  }
  variable enable_of $map
}

# 1-probability of a net in the logic-BIST view, by name
proc tpi::cop::probability {name} {
  variable C
  if {[llength $C] != [tpi::netlist::net_count]} {
    init $tpi::settings::current
  }
  set net [tpi::netlist::net_of $name]
  if {$net < 0} { error "cop: net '$name' is not in the netlist model" }
  return [lindex $C $net]
}
