# tclsh crossing_selftest.tcl ?STAGES?: crossing pass on a ladder of
# reconvergent diamonds between a cfg_clk flop and a core_clk flop
set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. .. ..]]
set stages [expr {$argc > 0 ? [lindex $argv 0] : 40}]

namespace eval tpi {}
proc tpi::input_error {message} { return -code error -errorcode {TPI INPUT} $message }
source [file join $root tpi netlist.tcl]

# stand-ins for the Liberty and SDC facts the pass reads
namespace eval tpi::liberty {}
proc tpi::liberty::cell_info {master} {
  if {$master eq "FLOP"} { return {kind flop q QN data D} }
  return {kind comb}
}
namespace eval tpi::timing {}
proc tpi::timing::asynchronous_pairs {mode} { return {{cfg_clk core_clk} {core_clk cfg_clk}} }

# net 0 is the launch flop's output, net k the output of diamond k
tpi::netlist::reset
namespace eval tpi::netlist {
  set clocks {cfg_clk {cfg_clk} core_clk {core_clk}}
  set next_net [expr {$::stages + 1}]
  set cell_master {FLOP FLOP}
  set cell_kind {flop flop}
  set cell_pins [list [list QN 0] [list D $::stages QN [incr next_net]]]
  set flops {0 1}
  set clock_of(0) cfg_clk
  set clock_of(1) core_clk
  set cell_inputs {{} {}}
  set cell_outputs {{} {}}
  set order {}
  for {set stage 1} {$stage <= $::stages} {incr stage} {
    set left [incr next_net]
    set right [incr next_net]
    foreach {inputs output} [list [list [expr {$stage - 1}]] $left [list [expr {$stage - 1}]] $right [list $left $right] $stage] {
      lappend order [llength $cell_kind]
      lappend cell_master GATE
      lappend cell_kind comb
      lappend cell_pins {}
      lappend cell_inputs $inputs
      lappend cell_outputs [list $output]
    }
  }
}

set failures {}
set start [clock milliseconds]
tpi::netlist::flag_crossings {}
set elapsed [expr {[clock milliseconds] - $start}]

set longest 0
dict for {net found} $tpi::netlist::capture {
  if {[llength $found] > $longest} { set longest [llength $found] }
}
if {$longest > 2} {
  lappend failures "a capture list holds $longest clocks, more than the 2 clocks of the block"
}
set found [dict get $tpi::netlist::capture 0]
if {$found ne "core_clk"} {
  lappend failures "net 0 is captured by [llength $found] clocks ([lrange $found 0 3] ...), not core_clk alone"
}
for {set net 0} {$net <= $stages} {incr net} {
  if {![tpi::netlist::has crossing $net]} { lappend failures "net $net is not flagged as a crossing" }
}
if {![tpi::netlist::has sync $stages]} {
  lappend failures "the core_clk flop's data net is not flagged as a first synchroniser stage"
}

if {[llength $failures]} {
  puts "FAIL crossing_reconvergence: [join $failures {; }]"
  exit 1
}
puts "PASS crossing_reconvergence: $stages diamonds in $elapsed ms, at most $longest clocks per net"
