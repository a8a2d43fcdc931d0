namespace eval tpi::report {}

proc tpi::report::md5 {path} {
  if {[auto_execok md5sum] ne ""} {
    return [lindex [exec md5sum $path] 0]
  }
  package require md5
  return [string tolower [md5::md5 -hex -file $path]]
}

proc tpi::report::section {handle name header rows} {
  puts $handle "== $name =="
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  puts $handle ""
}

proc tpi::report::value {dict key {default ""}} {
  if {[dict exists $dict $key]} { return [dict get $dict $key] }
  return $default
}

proc tpi::report::input_files {context} {
  set settings [dict get $context settings]
  set files [list settings [dict get $context settings_path]]
  foreach key {odb verilog lef liberty_slow liberty_fast sdc_func sdc_shift sdc_capture scandef changes} {
    foreach path [value $settings $key] {
      lappend files $key $path
    }
  }
  set rows {}
  foreach {key path} $files {
    if {[file isfile $path]} {
      lappend rows [list $key $path [file size $path] [md5 $path]]
    } else {
      lappend rows [list $key $path missing -]
    }
  }
  return $rows
}

proc tpi::report::write {path context} {
  set settings [dict get $context settings]
  set handle [open $path w]

  set rows {}
  foreach key [lsort [dict keys $settings]] {
    lappend rows [list $key [dict get $settings $key]]
  }
  section $handle settings {key value} $rows

  section $handle inputs {input path bytes md5} [input_files $context]

  set budget [value $context budget {}]
  set counts [dict create c0 0 c1 0 obs 0]
  foreach point [value $context inserted {}] {
    dict incr counts [dict get $point kind]
  }
  set rows [list \
    [list functional_flops [value $budget functional_flops 0]] \
    [list tpff_budget [value $budget budget 0]] \
    [list tpff_used [value $budget used 0]] \
    [list control0_points [dict get $counts c0]] \
    [list control1_points [dict get $counts c1]] \
    [list observe_points [dict get $counts obs]]]
  section $handle budget {item count} $rows

  set gains {}
  foreach point [value [value $context selection {}] points {}] {
    dict set gains [dict get $point net],[dict get $point kind] [dict get $point gain]
  }
  set rows {}
  foreach point [value $context inserted {}] {
    set key [dict get $point net],[dict get $point kind]
    set cells [join [lmap cell [dict get $point cells] { join $cell : }] " "]
    if {$cells eq ""} { set cells "-" }
    lappend rows [list [dict get $point net] [dict get $point kind] [dict get $point tpff] $cells \
      [value $gains $key -]]
  }
  section $handle points {site kind tpff cell gain} $rows

  set rows {}
  foreach item [value $context refused {}] {
    lappend rows [list [dict get $item net] [dict get $item kind] [dict get $item reason] \
      [string map {\t " " \n " "} [value $item detail]]]
  }
  section $handle refused {site kind reason detail} $rows

  set rows {}
  dict for {class faults} [value $context classes {}] {
    lappend rows [list $class $faults]
  }
  section $handle untestable {class faults} $rows

  set rows {}
  foreach chain [value $context chains {}] {
    set length 0
    foreach element [dict get $chain elements] {
      if {[lindex $element 1] ne "latch"} { incr length }
    }
    lappend rows [list [dict get $chain index] $length [join [dict get $chain partitions] ,] \
      [dict get $chain latches]]
  }
  section $handle chains {chain length partitions latches} $rows

  set after [dict create]
  foreach row [value $context slack_after {}] {
    lassign $row mode corner check wns
    dict set after $mode,$corner,$check $wns
  }
  set rows {}
  foreach row [value $context slack_before {}] {
    lassign $row mode corner check wns
    set later [value $after $mode,$corner,$check -]
    set name [expr {$mode eq "func" ? "functional" : $mode}]
    lappend rows [list $name $corner $check [format_ps $wns] [format_ps $later]]
  }
  section $handle slack {mode corner check before after} $rows

  set estimate [value [value $context selection {}] estimate {}]
  set resistant -
  foreach item [value [value $context selection {}] untestable {}] {
    if {[dict get $item class] eq "resistant"} { set resistant [dict get $item faults] }
  }
  section $handle estimate {item faults} [list \
    [list "tool estimate of undetected faults before" [value $estimate before -]] \
    [list "tool estimate of undetected faults after" [value $estimate after -]] \
    [list "tool estimate of random-pattern-resistant faults after" $resistant]]

  set rows {}
  foreach edit [value $context edits {}] {
    lappend rows [list [lindex $edit 0] [lindex $edit 1] [join [lrange $edit 2 end] " "]]
  }
  section $handle edits {edit object detail} $rows

  runtime $handle
  close $handle
}

# phases with wall and CPU seconds; the total counts outer phases only
proc tpi::report::runtime {handle} {
  set rows {}
  set total 0.0
  set cpu 0.0
  foreach row $tpi::runtime {
    lassign $row name seconds used
    if {$used eq ""} { set used - }
    lappend rows [list $name $seconds $used]
    if {[string first / $name] >= 0} { continue }
    set total [expr {$total + $seconds}]
    set cpu [expr {$used eq "-" || $cpu eq "-" ? "-" : $cpu + $used}]
  }
  lappend rows [list total [format %.1f $total] [expr {$cpu eq "-" ? "-" : [format %.1f $cpu]}]]
  section $handle runtime {step seconds cpu_seconds} $rows
}

proc tpi::report::format_ps {value} {
  if {[string is double -strict $value]} { return [format %.1f $value] }
  return $value
}
