# clocks of one SDC on a placed start, and with CAPTURE_GAP_PS the capture
# protocol's checks of that SDC
# env: START_ODB, START_SETTINGS, START_SDC, CAPTURE_GAP_PS (optional)
source [file join [file dirname [info script]] start_session.tcl]
read_sdc $::env(START_SDC)

foreach clock [all_clocks] {
  set waveform [lmap edge [$clock waveform] {expr {$edge * 1e12}}]
  puts [format "clock %s %.3f %.3f %.3f" [get_name $clock] [get_property $clock period] {*}$waveform]
}
if {![info exists ::env(CAPTURE_GAP_PS)]} {
  exit
}

set gap $::env(CAPTURE_GAP_PS)
set order [$settings eval {set capture_order}]
proc near {a b} {
  expr {abs($a - $b) < 0.01}
}
proc report {name problems summary} {
  if {[llength $problems]} {
    set more [expr {[llength $problems] - 4}]
    puts "FAIL $name: [join [lrange $problems 0 3] {; }][expr {$more > 0 ? "; and $more more" : ""}]"
  } else {
    puts "PASS $name: $summary"
  }
}

# one pulse of each clock a gap apart, high for half a gap
set problems {}
set names [lmap clock [all_clocks] {get_name $clock}]
if {[lsort $names] ne [lsort $order]} {
  lappend problems "clocks {$names}, capture_order {$order}"
}
set period [expr {[llength $order] * $gap}]
set index 0
foreach name $order {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    lappend problems "no clock $name"
    incr index
    continue
  }
  set waveform [lmap edge [$clock waveform] {expr {$edge * 1e12}}]
  set rise [expr {$index * $gap}]
  set fall [expr {$rise + $gap / 2.0}]
  if {![near [get_property $clock period] $period] || [llength $waveform] != 2
      || ![near [lindex $waveform 0] $rise] || ![near [lindex $waveform 1] $fall]} {
    lappend problems [format "%s has period %.1f and edges {%s}, not %.1f and {%.1f %.1f}" \
      $name [get_property $clock period] [join [lmap edge $waveform {format %.1f $edge}]] $period $rise $fall]
  }
  incr index
}
report capture.clocks $problems [format "%s each high for %.1f ps, %.1f ps apart, in %.1f ps" $order [expr {$gap / 2.0}] $gap $period]

# Hold slack is read in half gaps: a check against an edge half a gap or
# more before the launch reads at least 1, a race 0, while placed data
# paths and hold times stay far below a quarter of a gap. A path found is
# kept as its endpoint and slack, because the next search frees it.
proc half_gaps {slack} {
  global gap
  expr {round($slack / ($gap / 2.0))}
}
proc worst_hold {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay min] 0]
  if {$path eq ""} {
    return ""
  }
  list [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# Per launch and capture edge: the worst hold path, and one endpoint timed
# for setup that must keep a hold check. SI pins are left out, since their
# hold is removed by the scan-data exception and judged in shift.
set between {}
set same {}
set pairs 0
set least ""
foreach from_clock $order {
  foreach to_clock $order {
    if {$from_clock ne $to_clock} {
      set list between
    } else {
      set list same
    }
    foreach from_edge {rise fall} {
      foreach to_edge {rise fall} {
        set edges "$from_clock $from_edge to $to_clock $to_edge"
        set from [list -${from_edge}_from [get_clocks $from_clock]]
        set endpoint ""
        foreach path [find_timing_paths {*}$from -${to_edge}_to [get_clocks $to_clock] -path_delay max \
                        -group_path_count 50 -endpoint_path_count 1] {
          if {![string match */SI [get_full_name [get_property $path endpoint]]]} {
            set endpoint [get_property $path endpoint]
            break
          }
        }
        set kept ""
        if {$endpoint ne ""} {
          set kept [worst_hold {*}$from -to $endpoint]
          if {$kept eq ""} {
            lappend $list "$edges: [get_full_name $endpoint] is timed for setup without hold"
          }
        }
        set worst [worst_hold {*}$from -${to_edge}_to [get_clocks $to_clock]]
        if {$worst eq ""} {
          continue
        }
        lassign $worst name slack
        if {$from_clock ne $to_clock} {
          incr pairs
          if {[half_gaps $slack] < 1} {
            lappend between [format "%s: a race, %s holds by %.1f ps" $edges $name $slack]
          }
          if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $edges]
          }
        } elseif {$from_edge eq $to_edge && $kept ne "" && [half_gaps [lindex $kept 1]] != 0} {
          lappend same [format "%s: %s is held against another edge (%.1f ps)" $edges {*}$kept]
        }
      }
    }
  }
}
if {!$pairs} {
  lappend between "no hold path between two clocks"
  set least {0 none}
}
report capture.between_clocks $between [format "%d edge pairs, the least hold slack %.1f ps (%s)" $pairs {*}$least]
set same_edge 0
foreach name $order {
  foreach edge {rise fall} {
    set worst [worst_hold -${edge}_from [get_clocks $name] -${edge}_to [get_clocks $name]]
    if {$worst ne "" && [half_gaps [lindex $worst 1]] == 0} {
      incr same_edge
    }
  }
}
if {!$same_edge} {
  lappend same "no same-edge hold check within a clock"
}
report capture.same_clock $same "$same_edge clock edges held against themselves"

# scan_in bound
set path [lindex [find_timing_paths -from [get_ports scan_in*] -path_delay max] 0]
if {$path eq ""} {
  report capture.scan_in_bound [list "no path from scan_in"] ""
} else {
  set slack [get_property $path slack]
  set problems {}
  if {$slack < 0} {
    lappend problems [format "%s to %s misses its bound by %.1f ps" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [expr {-$slack}]]
  }
  report capture.scan_in_bound $problems [format "%.1f ps to spare" $slack]
}
