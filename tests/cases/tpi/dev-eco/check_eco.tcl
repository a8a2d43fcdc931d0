# usage: openroad -exit -no_init check_eco.tcl  (env: TPI_HOME ODB)
source $env(TPI_HOME)/tpi/tpi.tcl
read_db $env(ODB)

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS eco_$name"
  } else {
    puts "FAIL eco_$name: $detail"
    incr ::failures
  }
}

# A check script returns an empty string when it passes and the reason
# otherwise. A check that raises an error fails alone.
proc check {name script} {
  if {[catch {uplevel #0 $script} reason]} {
    result $name 0 "check stopped: $reason"
  } else {
    result $name [expr {$reason eq ""}] $reason
  }
}

set block [ord::get_db_block]
set metal [[[ord::get_db] getTech] findLayer M2]
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# an unconnected buffer and one named cfg_PIN
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_spare
set named [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] cfg_PIN]
[$named findITerm A] connect [odb::dbNet_create $block cfg_net]

# stand-ins for the router

# Each call of detailed_route takes the next step of the plan: {access PIN}
# stops as the router does on DRT-1231, {stop ID TEXT} stops on another
# message, {crash TEXT} fails with no logger line, {warn PIN VIOLATIONS}
# logs DRT-1231 as a warning and ends, and {ok VIOLATIONS} or an empty plan
# ends with that many violations in the DRC report.
set plan {}
set calls {}

proc ::detailed_route {args} {
  if {[llength $::calls] > 20} { error "router called more than 20 times" }
  lappend ::calls [list detailed_route $args [wired]]
  set step [lindex $::plan 0]
  set ::plan [lrange $::plan 1 end]
  switch -- [lindex $step 0] {
    access { utl::error DRT 1231 "Pin [lindex $step 1] does not have access point" }
    stop { utl::error DRT [lindex $step 1] [lindex $step 2] }
    crash { error [lindex $step 1] }
    warn {
      utl::warn DRT 1231 "Pin [lindex $step 1] does not have access point"
      drc_report $args [lindex $step 2]
    }
    default { drc_report $args [expr {$step eq "" ? 0 : [lindex $step 1]}] }
  }
}

proc ::global_route {args} { lappend ::calls [list global_route $args] }
proc ::filler_placement {args} { lappend ::calls [list filler_placement $args] }

proc drc_report {arguments count} {
  set index [lsearch -exact $arguments -output_drc]
  if {$index < 0} { return }
  set handle [open [lindex $arguments $index+1] w]
  for {set i 0} {$i < $count} {incr i} {
    puts $handle "  violation type: Short"
    puts $handle "    srcs: net:clk net:scan_en"
    puts $handle "    bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2"
  }
  close $handle
}

# signal nets that have a wire
proc wired {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { lappend names [$net getName] }
  }
  return [lsort $names]
}

proc signal_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL"} { lappend names [$net getName] }
  }
  return [lsort $names]
}

# wires, guides, a clean stage and the edited nets
proc start {edited {stage route}} {
  set encoder [odb::dbWireEncoder]
  set y 1000
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    incr y 200
    if {[$net getWire] eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath $::metal ROUTED
      $encoder addPoint 1000 $y
      $encoder addPoint 3000 $y
      $encoder end
    }
    if {[llength [$net getGuides]] == 0} {
      odb::dbGuide_create $net $::metal $::metal [odb::new_Rect 0 0 4000 4000] 0
    }
  }
  rename $encoder ""
  set tpi::reorder::stage $stage
  set tpi::reorder::touched {}
  set tpi::reorder::edits {}
  file delete [file join [tpi::scratch] eco_drc.[pid].rpt]
  foreach name $edited { tpi::reorder::touch [$::block findNet $name] }
  set ::calls {}
}

# ECO route on a plan, as {code message}
proc route {edited plan} {
  start $edited
  set ::plan $plan
  set code [catch {tpi::reorder::eco_route {} $::fillers} message]
  return [list $code $message]
}

proc router_calls {} {
  return [lsearch -all -inline -exact -index 0 $::calls detailed_route]
}

proc rows {kind} {
  return [lsearch -all -inline -exact -index 0 $tpi::reorder::edits $kind]
}

# what is wrong with a route that must stop
proc stopped {outcome pattern routes reroutes} {
  lassign $outcome code message
  if {$code == 0} { return "the route ended normally" }
  if {![regexp -- $pattern $message]} { return "message '$message' does not match '$pattern'" }
  if {[llength [router_calls]] != $routes} {
    return "router called [llength [router_calls]] times, $routes expected"
  }
  if {[llength [rows reroute]] != $reroutes} {
    return "[llength [rows reroute]] reroute rows, $reroutes expected: $tpi::reorder::edits"
  }
  if {[llength [rows eco_route]] != 0} { return "an eco_route row after a stop: $tpi::reorder::edits" }
  return ""
}

proc ended {outcome} {
  lassign $outcome code message
  if {$code != 0} { return "the route stopped: $message" }
  return ""
}

# touch at the route stage

check touch_removes_wire {
  start {}
  set net [$block findNet f0_d]
  tpi::reorder::touch $net
  if {[$net getWire] ne "NULL"} {
    set reason "f0_d keeps its wire after touch at the route stage"
  } elseif {![dict exists $tpi::reorder::touched f0_d]} {
    set reason "f0_d is not recorded as touched"
  } elseif {[llength [$net getGuides]] == 0} {
    set reason "f0_d lost its guides"
  } elseif {[wired] ne [lsearch -all -inline -not -exact [signal_nets] f0_d]} {
    set reason "other nets lost their wires: [wired]"
  } else {
    start {} cts
    tpi::reorder::touch $net
    set reason [expr {[$net getWire] eq "NULL" ? "touch at the cts stage removed the wire of f0_d" : ""}]
  }
  set reason
}

# access point on an untouched net, then a clean route

set outcome [route f0_d {{access f0/SE} {ok 2}}]
set first [lindex [router_calls] 0 2]
set second [lindex [router_calls] 1 2]
set others [lsearch -all -inline -not -regexp [signal_nets] {^(f0_d|scan_en)$}]

check retry_ends { ended $outcome }

check retry_routes_again {
  expr {[llength [router_calls]] == 2 ? "" : "router called [llength [router_calls]] times, 2 expected"}
}

check retry_wire_removed {
  if {"scan_en" ni $first} {
    set reason "scan_en had no wire when the router first ran"
  } elseif {"scan_en" in $second} {
    set reason "scan_en still had its wire when the router ran again"
  } elseif {![dict exists $tpi::reorder::touched scan_en]} {
    set reason "scan_en is not recorded as touched"
  } else {
    set reason ""
  }
  set reason
}

check retry_other_wires_kept {
  if {"f0_d" in $first || "f0_d" in $second} {
    set reason "the edited net f0_d had a wire when the router ran"
  } elseif {[lsearch -all -inline -not -exact $first scan_en] ne $others} {
    set reason "first route started from [lsearch -all -inline -not -exact $first scan_en], not $others"
  } elseif {$second ne $others} {
    set reason "second route started from $second, not $others"
  } elseif {[wired] ne $others} {
    set reason "after the route the wired nets are [wired], not $others"
  } else {
    set reason ""
  }
  set reason
}

check retry_reroute_row {
  set rows [rows reroute]
  set expected {reroute f0/SE scan_en}
  if {[llength $rows] != 1} {
    set reason "[llength $rows] reroute rows, 1 expected: $tpi::reorder::edits"
  } elseif {[lrange [lindex $rows 0] 0 2] ne $expected} {
    set reason "reroute row '[lindex $rows 0]', expected to start with '$expected'"
  } elseif {[lsearch -exact -index 0 $tpi::reorder::edits reroute] > [lsearch -exact -index 0 $tpi::reorder::edits eco_route]} {
    set reason "the reroute row follows the eco_route row: $tpi::reorder::edits"
  } else {
    set reason ""
  }
  set reason
}

check retry_violations {
  set rows [rows eco_route]
  if {[llength $rows] != 1} {
    set reason "[llength $rows] eco_route rows, 1 expected: $tpi::reorder::edits"
  } elseif {![string match "2 routing violations" [lindex $rows 0 2]]} {
    set reason "eco_route row '[lindex $rows 0]' does not give the 2 violations of the DRC report"
  } elseif {[file exists [file join [tpi::scratch] eco_drc.[pid].rpt]]} {
    set reason "the DRC report was left in the scratch folder"
  } else {
    set reason ""
  }
  set reason
}

check guides_kept {
  set bare {}
  foreach name [signal_nets] {
    if {[llength [[$block findNet $name] getGuides]] == 0} { lappend bare $name }
  }
  expr {$bare eq "" ? "" : "nets without guides after the route: $bare"}
}

check global_route_closed {
  set closes [lsearch -all -exact $calls {global_route -end_incremental}]
  set routes [lsearch -all -exact -index 0 $calls detailed_route]
  if {[llength $closes] != 1} {
    set reason "global_route -end_incremental called [llength $closes] times: $calls"
  } elseif {[lindex $closes 0] > [lindex $routes 0]} {
    set reason "the incremental global route was closed after the detailed route began: $calls"
  } else {
    set reason ""
  }
  set reason
}

check router_iterations {
  set reason ""
  foreach call [router_calls] {
    set arguments [lindex $call 1]
    set index [lsearch -exact $arguments -droute_end_iter]
    set count [lindex $arguments $index+1]
    if {$index < 0 || ![string is integer -strict $count] || $count < 1 || $count > 5} {
      set reason "detailed_route $arguments does not limit the route to five iterations"
    }
  }
  set reason
}

check fillers_back {
  set placed [lsearch -all -exact -index 0 $calls filler_placement]
  set routes [lsearch -all -exact -index 0 $calls detailed_route]
  if {[llength $placed] != 1} {
    set reason "filler_placement called [llength $placed] times: $calls"
  } elseif {[lindex $placed 0] < [lindex $routes end]} {
    set reason "fillers placed before the last detailed route: $calls"
  } elseif {[lsort [lindex $calls [lindex $placed 0] 1 0]] ne [lsort $fillers]} {
    set reason "filler_placement got '[lindex $calls [lindex $placed 0] 1]', not the removed masters $fillers"
  } else {
    set reason ""
  }
  set reason
}

# stops

check edited_net_stops {
  stopped [route f0_d {{access f0/D}}] {pin f0/D of an edited net has no access point} 1 0
}

check edited_driver_stops {
  stopped [route f0_d {{access f0_mix/Y}}] {pin f0_mix/Y of an edited net has no access point} 1 0
}

# the rerouted net has lost its old wire, so a second stop on it ends the run
check rerouted_net_stops {
  stopped [route f0_d {{access f0/SE} {access f1/SE}}] {f1/SE} 2 1
}

check other_message_stops {
  set reason [stopped [route f0_d {{stop 73 "No access point for f0/SE."}}] {detailed routing of the edit stopped} 1 0]
  if {$reason eq "" && "scan_en" ni [wired]} { set reason "scan_en lost its wire" }
  set reason
}

check failure_without_log_stops {
  stopped [route f0_d {{crash "router process failed"}}] {detailed routing of the edit stopped} 1 0
}

check warning_not_a_stop {
  set reason [ended [route f0_d {{warn f0/SE 0}}]]
  if {$reason eq ""} {
    if {[llength [router_calls]] != 1} {
      set reason "router called [llength [router_calls]] times after a route that ended"
    } elseif {[llength [rows reroute]] != 0} {
      set reason "reroute row for a warning: $tpi::reorder::edits"
    } elseif {"scan_en" ni [wired]} {
      set reason "scan_en lost its wire on a warning"
    }
  }
  set reason
}

# bound on the retries

check bound_stops {
  stopped [route f0_d {{access f0/SE} {access f0/CLK} {access f1/SI} {access pass/A} {access f1/D}}] \
    {detailed routing of the edit stopped} 4 3
}

check bound_fourth_ends {
  set reason [ended [route f0_d {{access f0/SE} {access f0/CLK} {access f1/SI} {ok 0}}]]
  if {$reason eq ""} {
    if {[llength [router_calls]] != 4} {
      set reason "router called [llength [router_calls]] times, 4 expected"
    } elseif {[lsort [lmap row [rows reroute] { lindex $row 2 }]] ne {clk scan_en {scan_in[1]}}} {
      set reason "reroute rows name [lmap row [rows reroute] { lindex $row 2 }], not clk, scan_en and scan_in\[1\]"
    }
  }
  set reason
}

# pin names

check instance_pin_net {
  set reason ""
  foreach {pin expected} {f0/SE scan_en f1_mix/Y f1_d pass/A {scan_in[2]}} {
    set net [tpi::reorder::access_net $pin]
    if {[$net getName] ne $expected} { set reason "$pin resolves to [$net getName], not $expected" }
  }
  set reason
}

check port_pin_net {
  set reason ""
  foreach {pin expected} {PIN/test_mode test_mode {PIN/scan_in[0]} {scan_in[0]}} {
    set net [tpi::reorder::access_net $pin]
    if {[$net getName] ne $expected} { set reason "$pin resolves to [$net getName], not $expected" }
  }
  set reason
}

check port_pin_reroute {
  set reason [ended [route f0_d {{access PIN/scan_in[0]} {ok 0}}]]
  if {$reason eq ""} {
    if {[lrange [lindex [rows reroute] 0] 0 2] ne [list reroute {PIN/scan_in[0]} {scan_in[0]}]} {
      set reason "reroute rows '[rows reroute]' do not name PIN/scan_in\[0\] and its net"
    } elseif {"scan_in\[0\]" in [lindex [router_calls] 1 2]} {
      set reason "scan_in\[0\] kept its wire for the second route"
    }
  }
  set reason
}

check instance_named_like_prefix {
  set net [tpi::reorder::access_net cfg_PIN/A]
  expr {[$net getName] eq "cfg_net" ? "" : "cfg_PIN/A resolves to [$net getName], not cfg_net"}
}

check pin_on_no_net_stops {
  set reason [stopped [route f0_d {{access eco_spare/A}}] {^reorder: .*eco_spare/A.* no net} 1 0]
  if {$reason eq ""} {
    foreach pin {nosuch/A PIN/nosuch} {
      if {![catch {tpi::reorder::access_net $pin} message]} {
        set reason "$pin resolves to [$message getName]"
      } elseif {![string match "*$pin*" $message]} {
        set reason "message '$message' does not name $pin"
      }
    }
  }
  set reason
}

# layer range of the block

check layers_unset_refused {
  set code [catch {tpi::reorder::routing_layers} message options]
  if {$code == 0} {
    set reason "a block with no stored routing layers was accepted"
  } elseif {[dict get $options -errorcode] ne {TPI INPUT} || ![string match *set_routing_layers* $message]} {
    set reason "refused with '$message' ([dict get $options -errorcode]), not as bad input naming set_routing_layers"
  } else {
    set reason ""
  }
  set reason
}

check layers_stored_kept {
  set tech [[ord::get_db] getTech]
  $block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
  $block setMaxRoutingLayer [[$tech findLayer M7] getRoutingLevel]
  set before [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  if {[catch {tpi::reorder::routing_layers} message]} {
    set reason "refused a block with layers $before: $message"
  } elseif {[list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] ne $before} {
    set reason "layers went from $before to [$block getMinRoutingLayer] [$block getMaxRoutingLayer]"
  } else {
    set reason ""
  }
  set reason
}

# nothing edited

check no_touch_keeps_routing {
  set before [signal_nets]
  set reason [ended [route {} {{access f0/SE}}]]
  if {$reason eq ""} {
    if {[llength [router_calls]] != 0} {
      set reason "router called [llength [router_calls]] times with no net touched"
    } elseif {[wired] ne $before} {
      set reason "wired nets are [wired], not $before"
    } elseif {[llength $tpi::reorder::edits] != 1 || [lindex $tpi::reorder::edits 0 0] ne "eco_route"} {
      set reason "edits are '$tpi::reorder::edits', one eco_route row expected"
    } elseif {[lsearch -exact $calls [list filler_placement [list $fillers]]] < 0} {
      set reason "the removed fillers were not placed again: $calls"
    }
  }
  set reason
}

puts "# eco checks done, $failures failed"
exit [expr {$failures > 0}]
