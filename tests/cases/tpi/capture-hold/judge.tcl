# usage: tclsh judge.tcl CHECK NAME ARGS..., one PASS or FAIL line for NAME
lassign $argv check name
set args [lrange $argv 2 end]

proc verdict {ok detail} {
  puts [expr {$ok ? "PASS $::name: $detail" : "FAIL $::name: $detail"}]
  exit 0
}

proc facts {files} {
  set lines {}
  foreach file $files {
    if {![file readable $file]} { verdict 0 "no timing facts in $file" }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[lindex $line 0] in {tpff cell own setup}} { lappend lines $line }
    }
    close $handle
  }
  if {![llength [lsearch -all -inline -index 0 $lines own]] && ![llength [lsearch -all -inline -index 0 $lines tpff]]} {
    verdict 0 "the timing session printed no facts ([join $files {, }])"
  }
  return $lines
}

# rows of one report section, without its header
proc section {report wanted} {
  if {![file readable $report]} { verdict 0 "no report $report" }
  set handle [open $report]
  set rows {}
  set current ""
  set header 0
  set found 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^== (\S+) ==$} $line -> current]} {
      set header 1
      if {$current eq $wanted} { set found 1 }
      continue
    }
    if {$current ne $wanted || $line eq ""} { continue }
    if {$header} { set header 0; continue }
    lappend rows [split $line \t]
  }
  close $handle
  if {!$found} { verdict 0 "$report has no $wanted section" }
  return $rows
}

proc own {lines phase {mode *} {corner *}} {
  lmap line $lines {
    lassign $line kind line_phase line_mode line_corner
    expr {$kind eq "own" && $line_phase eq $phase && [string match $mode $line_mode] && [string match $corner $line_corner] ? $line : [continue]}
  }
}

proc worst {lines} {
  set worst ""
  foreach line $lines {
    if {$worst eq "" || [lindex $line 4] < [lindex $worst 4]} { set worst $line }
  }
  return $worst
}

# short own paths by mend pin, or by endpoint where a path has none: the worst line of each
proc short {lines margin} {
  set result {}
  foreach line $lines {
    lassign $line - - - - slack start end pin
    if {$slack >= $margin} { continue }
    set key [expr {$pin eq "-" ? $end : $pin}]
    if {![dict exists $result $key] || $slack < [lindex [dict get $result $key] 4]} {
      dict set result $key $line
    }
  }
  return $result
}

# the delay cells of the capture_delay rows, with their masters after any upsize
proc delay_rows {report} {
  set cells {}
  foreach row [section $report edits] {
    lassign $row edit object detail
    if {$edit eq "capture_delay"} {
      lassign $detail cell master
      dict set cells $cell [list $object $master]
    }
  }
  foreach row [section $report edits] {
    lassign $row edit object detail
    if {$edit eq "upsize" && [dict exists $cells $object]} {
      dict set cells $object [list [lindex [dict get $cells $object] 0] $detail]
    }
  }
  return $cells
}

proc margin {value} {
  if {![string is double -strict $value]} { verdict 0 "margin '$value' is not a number" }
  return $value
}

switch $check {
  clean {
    # clean MARGIN MODE CORNER ENDPOINTS FACTS: the named own endpoints are
    # timed, and every own path holds the margin
    lassign $args margin mode corner endpoints file
    margin $margin
    set lines [own [facts $file] result $mode $corner]
    set where [expr {$corner eq "*" ? "either corner" : "the $corner corner"}]
    foreach pattern $endpoints {
      if {![llength [lsearch -all -inline -index 6 -glob $lines $pattern]]} {
        verdict 0 "no own path ends at $pattern in $mode at $where"
      }
    }
    set line [worst $lines]
    verdict [expr {[lindex $line 4] >= $margin}] \
      "worst own $mode hold [lindex $line 4] ps at $where, [lindex $line 5] to [lindex $line 6], margin $margin ps"
  }
  needed {
    # needed ENDPOINTS FACTS: with the delay cells taken out, each named own
    # endpoint fails capture hold at both corners
    lassign $args endpoints file
    set lines [facts $file]
    if {![llength [lsearch -all -inline -index 0 $lines cell]]} { verdict 0 "no delay cell on an own path" }
    set figures {}
    foreach pattern $endpoints {
      foreach corner {fast slow} {
        set line [worst [lsearch -all -inline -index 6 -glob [own $lines bypassed capture $corner] $pattern]]
        if {$line eq ""} { verdict 0 "no own path ends at $pattern at the $corner corner" }
        lappend figures "$pattern $corner [lindex $line 4]"
        if {[lindex $line 4] >= 0} { verdict 0 "$pattern holds [lindex $line 4] ps at the $corner corner without the delay cells" }
      }
    }
    verdict 1 "capture hold without the delay cells: [join $figures {, }] ps"
  }
  rows {
    # rows MARGIN REPORT FACTS...: the capture_delay rows name the delay
    # cells of the database with their masters and mend pins, and their pins
    # are the mend pins of the own paths that are short without them
    lassign $args margin report
    margin $margin
    set lines [facts [lrange $args 2 end]]
    set rows [delay_rows $report]
    if {![dict size $rows]} { verdict 0 "no capture_delay row in $report" }
    set cells {}
    foreach line [lsearch -all -inline -index 0 $lines cell] {
      lassign $line - cell master pins
      dict set cells $cell [list $pins $master]
    }
    foreach cell [lsort -unique [concat [dict keys $rows] [dict keys $cells]]] {
      if {![dict exists $cells $cell]} { verdict 0 "row names $cell, which is no delay cell of an own path in the database" }
      if {![dict exists $rows $cell]} { verdict 0 "delay cell $cell feeds [lindex [dict get $cells $cell] 0] and has no capture_delay row" }
      if {[dict get $rows $cell] ne [dict get $cells $cell]} {
        verdict 0 "$cell: row gives [dict get $rows $cell], database has [dict get $cells $cell]"
      }
    }
    set pins [lsort -unique [lmap {cell row} $rows { lindex $row 0 }]]
    set wanted [lsort [dict keys [short [own $lines bypassed] $margin]]]
    verdict [expr {$pins eq $wanted}] "rows mend [join $pins {, }]; short without them: [join $wanted {, }]"
  }
  setup {
    # setup MARGIN FACTS...: each mend pin with a delay cell keeps the setup margin
    lassign $args margin
    margin $margin
    set lines [facts [lrange $args 1 end]]
    set pins [lsort -unique [concat {*}[lmap line [lsearch -all -inline -index 0 $lines cell] { split [lindex $line 3] , }]]]
    if {![llength $pins]} { verdict 0 "no delay cell on an own path" }
    set figures {}
    foreach pin $pins {
      # a mode with no path through the pin (a control net held by test_mode, a cut D pin) leaves no figure
      set values [lmap line [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 $lines setup] $pin] {
        expr {[string is double -strict [lindex $line 3]] ? [lindex $line 3] : [continue]}
      }]
      if {![llength $values]} { verdict 0 "no setup path through $pin in any mode" }
      set value [tcl::mathfunc::min {*}$values]
      lappend figures "$pin $value"
      if {$value < $margin} { verdict 0 "setup at $pin is $value ps, below the $margin ps margin" }
    }
    verdict 1 "slow-corner setup: [join $figures {, }] ps"
  }
  refused {
    # refused MARGIN REPORT FACTS...: the refused rows of kind own_hold are
    # exactly the own paths short of the margin, with their scene, slack and endpoint
    lassign $args margin report
    margin $margin
    set lines [facts [lrange $args 2 end]]
    set wanted [short [own $lines result] $margin]
    set rows {}
    foreach row [section $report refused] {
      lassign $row site kind reason detail
      if {$kind eq "own_hold"} { dict set rows $site [list $reason $detail] }
    }
    foreach key [lsort -unique [concat [dict keys $rows] [dict keys $wanted]]] {
      if {![dict exists $rows $key]} {
        set line [dict get $wanted $key]
        verdict 0 "$key is short ([lindex $line 2] [lindex $line 3] [lindex $line 4] ps at [lindex $line 6]) and not refused"
      }
      if {![dict exists $wanted $key]} { verdict 0 "$key is refused but holds the $margin ps margin" }
      lassign [dict get $rows $key] reason detail
      lassign [dict get $wanted $key] - - mode corner slack - end
      if {$reason ne "SLACK"} { verdict 0 "$key refused with $reason" }
      if {![regexp {^(capture|shift)_(fast|slow) hold (-?[0-9.]+) ps at (\S+)} $detail -> row_mode row_corner row_slack row_end]} {
        verdict 0 "$key: detail '$detail' gives no scene, slack and endpoint"
      }
      if {$row_mode ne $mode || $row_corner ne $corner || $row_end ne $end || abs($row_slack - $slack) > 1.0} {
        verdict 0 "$key: row gives $row_mode $row_corner $row_slack ps at $row_end, timing gives $mode $corner $slack ps at $end"
      }
    }
    if {![dict size $wanted]} { verdict 1 "no own path is short of $margin ps, and no own_hold row" }
    verdict 1 "own paths short of $margin ps, each refused: [join [dict keys $wanted] {, }]"
  }
  unmended {
    # unmended MARGIN PINS REPORT FACTS...: every own path short of the
    # margin whose mend pin matches PINS has an unmended row that gives the
    # setup slack, and no delay cell went on such a pin
    lassign $args margin pattern report
    margin $margin
    set lines [facts [lrange $args 3 end]]
    set wanted [dict filter [short [own $lines bypassed] $margin] key $pattern]
    if {![dict size $wanted]} { verdict 0 "no own path at $pattern is short of $margin ps without delay cells" }
    dict for {cell row} [delay_rows $report] {
      if {[string match $pattern [lindex $row 0]]} { verdict 0 "capture_delay row for [lindex $row 0] ($cell [lindex $row 1])" }
    }
    set rows {}
    foreach row [section $report edits] {
      lassign $row edit object detail
      if {$edit eq "unmended"} { dict set rows $object $detail }
    }
    foreach key [dict keys $wanted] {
      if {![dict exists $rows $key]} { verdict 0 "$key is short and has no unmended row" }
      if {![regexp {setup slack -?[0-9.]+ ps} [dict get $rows $key]]} {
        verdict 0 "$key: unmended row '[dict get $rows $key]' gives no setup slack"
      }
    }
    verdict 1 "unmended rows for [join [dict keys $wanted] {, }]"
  }
  default {
    verdict 0 "unknown check $check"
  }
}
