# usage: openroad -exit -no_init check_own_cells.tcl
#   env: ODB REPORT [PREFIX]
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "own_cells"}]
set failures 0

source [file join [file dirname [info script]] common.tcl]

proc report_lines {path section} {
  set rows {}
  set on 0
  set found 0
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^== (.*) ==$} $line -> name]} {
      set on [expr {$name eq $section}]
      if {$on} { set found 1 }
      set header 1
      continue
    }
    if {$on && [string trim $line] ne ""} {
      if {$header} { set header 0; continue }
      lappend rows $line
    }
  }
  if {!$found} { error "$path has no $section section" }
  return $rows
}

# instance pins and block ports that the output of a cell drives
proc loads {inst} {
  set count 0
  set driven 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    incr driven
    set net [$output getNet]
    foreach term [$net getITerms] {
      if {$term ne $output && [$term isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} { incr count }
    }
  }
  return [expr {$driven == 0 ? -1 : $count}]
}

# inputs
foreach key {ODB REPORT} {
  if {![info exists env($key)] || ![file readable $env($key)]} {
    result inputs 0 "$key '[expr {[info exists env($key)] ? $env($key) : ""}]' is not a readable file"
    exit 1
  }
}
if {[catch {report_lines $env(REPORT) edits} lines]} {
  result report_read 0 $lines
  exit 1
}
if {[catch {read_db $env(ODB)} message] || [set block [ord::get_db_block]] eq "NULL"} {
  result db_read 0 "$env(ODB) not read: $message"
  exit 1
}

# edits rows
set kinds {order isolate swap delay capture_delay upsize removed unmended taken_back overload reroute eco_route}
set named [dict create isolate {} delay {} capture_delay {} upsize {} removed {}]
set unparsed {}
foreach line $lines {
  set row [split $line "\t"]
  lassign $row kind object detail
  if {[llength $row] != 3 || $kind ni $kinds || $object eq ""} {
    lappend unparsed [join $row " "]
    continue
  }
  switch -- $kind {
    isolate - delay - capture_delay {
      if {![regexp {^\S+/\S+$} $object] || ![regexp {^(\S+) \S+$} $detail -> cell]} {
        lappend unparsed [join $row " "]
        continue
      }
      dict lappend named $kind $cell
    }
    upsize - removed {
      if {![regexp {^\S+$} $object]} {
        lappend unparsed [join $row " "]
        continue
      }
      dict lappend named $kind $object
    }
  }
}
result rows_parsed [expr {[llength $unparsed] == 0}] \
  "[llength $unparsed] rows not understood, first [lrange $unparsed 0 1]"
puts [format "info: %d isolate rows, %d delay rows, %d upsize rows, %d removed rows" \
  [llength [dict get $named isolate]] [llength [dict get $named delay]] \
  [llength [dict get $named upsize]] [llength [dict get $named removed]]]

# rows name cells in the database
set missing {}
foreach kind {isolate delay capture_delay upsize} {
  foreach cell [dict get $named $kind] {
    if {[$block findInst $cell] eq "NULL"} { lappend missing "$kind $cell" }
  }
}
result rows_present [expr {[llength $missing] == 0}] \
  "[llength $missing] cells of isolate, delay or upsize rows not in the database, first [lrange $missing 0 2]"

set kept {}
foreach cell [dict get $named removed] {
  if {[$block findInst $cell] ne "NULL"} { lappend kept $cell }
}
result removed_absent [expr {[llength $kept] == 0}] \
  "[llength $kept] cells of removed rows still in the database, first [lrange $kept 0 2]"

# every own cell drives a load
set checked [dict create]
foreach inst [$block getInsts] {
  if {[string match tpi_buf_* [$inst getName]]} { dict set checked [$inst getName] $inst }
}
foreach kind {isolate delay capture_delay upsize} {
  foreach cell [dict get $named $kind] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} { dict set checked $cell $inst }
  }
}
set dangling {}
dict for {name inst} $checked {
  set count [loads $inst]
  if {$count == 0} {
    lappend dangling "$name ([[$inst getMaster] getName]) drives no load"
  } elseif {$count < 0} {
    lappend dangling "$name ([[$inst getMaster] getName]) has no output net"
  }
}
if {[dict size $checked] == 0} {
  result loaded 0 "no tpi_buf cell and no isolate, delay or upsize row to check"
} else {
  result loaded [expr {[llength $dangling] == 0}] \
    "[llength $dangling] of [dict size $checked] cells, first [lrange $dangling 0 2]"
}
puts "info: [dict size $checked] cells checked for a load"

exit [expr {$failures > 0}]
