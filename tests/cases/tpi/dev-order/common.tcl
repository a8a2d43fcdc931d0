proc result {name ok detail} {
  if {$ok} {
    puts "PASS $::prefix\_$name"
  } else {
    puts "FAIL $::prefix\_$name: $detail"
    incr ::failures
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc report_section {path section} {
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
      lappend rows [split $line "\t"]
    }
  }
  if {!$found} { error "$path has no $section section" }
  return $rows
}

proc pin_iterm {pin} {
  if {![regexp {^(.+)/([^/]+)$} $pin -> name term]} { return NULL }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm $term]
}

# the statements of a SCANDEF's SCANCHAINS section, whitespace folded
proc scanchains_body {path} {
  set text [regsub -all {\s+} [read_text $path] " "]
  if {![regexp {SCANCHAINS \d+ ;(.*)END SCANCHAINS} $text -> body]} {
    error "$path has no SCANCHAINS section"
  }
  return $body
}

# manhattan gap in um between the boxes of two instances
proc instance_gap {a b} {
  set a [$a getBBox]
  set b [$b getBBox]
  set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  expr {($dx + $dy) / double($::units)}
}
