# settle_timing.tcl: scan_en to the SE pins at one corner, for settle_timing.sh
# env: SETTLE_ODB, SETTLE_SDC, SETTLE_CORNER (slow or fast), SETTLE_OUT, and
# SETTLE_SPEF for extracted parasitics; without it SETTLE_PARASITICS (global
# or placement) names the estimate, with propagated clocks unless
# SETTLE_IDEAL is 1 (a database before the tree)
source [file join [file dirname [info script]] corner_liberty.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(SETTLE_ODB)
read_corner_liberty $::env(SETTLE_CORNER)

# parasitics
if {[info exists ::env(SETTLE_SPEF)]} {
  read_spef $::env(SETTLE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SETTLE_SDC)
} else {
  set ::clock_tree_built [expr {!$::env(SETTLE_IDEAL)}]
  read_sdc $::env(SETTLE_SDC)
  source $platform/setRC.tcl
  switch $::env(SETTLE_PARASITICS) {
    global {
      global_route -start_incremental
      estimate_parasitics -global_routing
    }
    placement { estimate_parasitics -placement }
    default { error "SETTLE_PARASITICS is global or placement, got $::env(SETTLE_PARASITICS)" }
  }
}

# SE pins by kind, and those that scan_en reaches
set scan_en [get_ports scan_en]
set reached {}
foreach pin [get_fanout -from $scan_en -endpoints_only -flat] {
  dict set reached [get_full_name $pin] 1
}
set out [open $::env(SETTLE_OUT) w]
set se_pins {}
set missing {}
foreach {kind pattern} {scan_flop SDF* clock_gate ICG*} {
  set pins {}
  set cells [get_cells -quiet -filter "ref_name =~ $pattern"]
  if {[llength $cells]} {
    set pins [get_pins -quiet -of_objects $cells -filter "name == SE"]
  }
  set count 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
      incr count
    } else {
      lappend missing reach $name
    }
  }
  puts $out "pins\t$kind\t[llength $pins]\t$count"
  lappend se_pins {*}$pins
}

# worst path from scan_en to each SE pin, setup then hold
foreach {check delay} {setup max hold min} {
  set ends {}
  if {[llength $se_pins]} {
    set ends [find_timing_paths -from $scan_en -to $se_pins -path_delay $delay \
      -group_path_count [expr {[llength $se_pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set checked {}
  set worst none
  set worst_pin none
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    dict set checked $name 1
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  foreach pin $se_pins {
    set name [get_full_name $pin]
    if {![dict exists $checked $name]} { lappend missing $check $name }
  }
  if {$worst ne "none"} { set worst [format %.1f $worst] }
  puts $out "$check\t$worst\t$worst_pin\t[dict size $checked]"
}

foreach {check name} $missing {
  puts $out "missing\t$check\t$name"
}
puts $out end
close $out
