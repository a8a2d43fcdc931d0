# usage: openroad -exit -no_init block_ends.tcl
#   env: ODB SCANDEF REPORT END (driver, input or both) ODB_OUT LINK_OUT [PREFIX]
# SCANDEF and REPORT come from a reorder run on ODB without blockages.
source [file join [file dirname [info script]] common.tcl]
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "block_$env(END)"}]
set failures 0

proc setting {rows key} {
  set values [lmap row $rows {expr {[lindex $row 0] eq $key ? [lindex $row 1] : [continue]}}]
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    error "no single numeric $key row in the settings"
  }
  return [lindex $values 0]
}

# scan input pin to the element before it, as {name out}
proc read_drivers {path} {
  set body [scanchains_body $path]
  set drivers [dict create]
  foreach statement [split $body ";"] {
    set previous ""
    foreach {- name in out} [regexp -all -inline {(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $statement] {
      if {$previous ne ""} { dict set drivers $name/$in $previous }
      set previous [list $name $out]
    }
  }
  return $drivers
}

proc box {inst} {
  set bbox [$inst getBBox]
  list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}

# manhattan gap in um between two boxes
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  expr {($dx + $dy) / double($::units)}
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list $x $y
}

# free spans of the rows as {y x0 x1}
proc free_spans {} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    lassign [box $inst] x0 y0 x1 y1
    dict lappend taken $y0 [list $x0 $x1]
  }
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set bbox [$blockage getBBox]
    foreach row [$::block getRows] {
      set rbox [$row getBBox]
      if {[$rbox yMin] >= [$bbox yMin] && [$rbox yMin] < [$bbox yMax]} {
        dict lappend taken [$rbox yMin] [list [$bbox xMin] [$bbox xMax]]
      }
    }
  }
  set spans {}
  foreach row [$::block getRows] {
    set rbox [$row getBBox]
    set y [$rbox yMin]
    set x [$rbox xMin]
    set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell from to
      if {$from > $x} { lappend spans [list $y $x [expr {min($from, [$rbox xMax])}]] }
      set x [expr {max($x, $to)}]
    }
    if {$x < [$rbox xMax]} { lappend spans [list $y $x [$rbox xMax]] }
  }
  return $spans
}

# A site is blocked within reach of the box and 0.3 um beyond it, because
# the search may start from any point of the cell or from the row above.
proc blocked {site boxes} {
  foreach box $boxes {
    if {[gap $site $box] <= $::reach + 0.3} { return 1 }
  }
  return 0
}

# runs of seven free sites, wide enough for HB4xp67, outside the blocked
# boxes with their origin within reach of every anchor
proc room {boxes anchors} {
  set width [$::site getWidth]
  set height [$::site getHeight]
  set runs 0
  foreach span $::spans {
    lassign $span y from to
    set run 0
    for {set x $from} {$x + $width <= $to} {incr x $width} {
      set inside [expr {![blocked [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $boxes]}]
      foreach anchor $anchors {
        lassign $anchor ax ay
        if {(abs($x - $ax) + abs($y - $ay)) / double($::units) > $::reach} { set inside 0 }
      }
      if {$inside} {
        incr run
        if {$run % 7 == 0} { incr runs }
      } else {
        set run 0
      }
    }
  }
  return $runs
}

# inputs
foreach key {ODB SCANDEF REPORT} {
  if {![info exists env($key)] || ![file readable $env($key)]} {
    result inputs 0 "$key '[expr {[info exists env($key)] ? $env($key) : ""}]' is not a readable file"
    exit 1
  }
}
if {$env(END) ni {driver input both}} {
  result inputs 0 "END '$env(END)' is not driver, input or both"
  exit 1
}
if {[catch {
  set reach [expr {8 * [setting [report_section $env(REPORT) settings] max_displacement_um]}]
  set edits [report_section $env(REPORT) edits]
  set drivers [read_drivers $env(SCANDEF)]
} message]} {
  result inputs 0 $message
  exit 1
}
read_db $env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set spans [free_spans]

# delayed links fed straight from a flop or latch of the tree database,
# far for the input end and short for the others
set isolated [lmap row $edits {expr {[lindex $row 0] eq "isolate" ? [lindex $row 1] : [continue]}}]
set delayed [lsort -unique [lmap row $edits {expr {[lindex $row 0] eq "delay" ? [lindex $row 1] : [continue]}}]]
set best ""
foreach pin $delayed {
  if {$pin in $isolated || ![dict exists $drivers $pin]} { continue }
  lassign [dict get $drivers $pin] driver out
  set input [pin_iterm $pin]
  set output [pin_iterm $driver/$out]
  if {$input eq "NULL" || $output eq "NULL"} { continue }
  set length [expr {[tcl::mathop::+ {*}[lmap a [pin_xy $input] b [pin_xy $output] {expr {abs($a - $b)}}]] / double($units)}]
  set far [expr {$length > $reach / 4.0}]
  if {$far != ($env(END) eq "input")} { continue }
  set driver_box [box [$output getInst]]
  set input_box [box [$input getInst]]

  switch $env(END) {
    driver {
      set boxes [list $driver_box]
      lassign $input_box x0 y0 x1 y1
      set anchors [list [pin_xy $input] [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]]
    }
    input {
      set boxes [list $input_box]
      lassign $driver_box x0 y0 x1 y1
      set anchors [list [pin_xy $output] [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]]
    }
    both {
      set boxes [list $driver_box $input_box]
      set anchors {}
    }
  }
  set count 0
  foreach span $spans {
    lassign $span y from to
    for {set x $from} {$x + [$site getWidth] <= $to} {incr x [$site getWidth]} {
      incr count [blocked [list $x $y [expr {$x + [$site getWidth]}] [expr {$y + [$site getHeight]}]] $boxes]
    }
  }

  # Most room at the other end. With both ends blocked, a pin that took
  # more than one delay cell is preferred, since a later round came back
  # to it, and then the fewest sites blocked.
  if {$env(END) eq "both"} {
    set taken [llength [lmap other $edits {expr {[lindex $other 0] eq "delay" && [lindex $other 1] eq $pin ? 1 : [continue]}}]]
    set score [expr {$taken * 100000 - $count}]
  } else {
    set score [room $boxes $anchors]
  }
  if {$best eq "" || $score > [dict get $best score]} {
    set best [dict create pin $pin driver $driver length $length boxes $boxes count $count score $score]
  }
}
if {$best eq "" || ($env(END) ne "both" && [dict get $best score] < 3)} {
  result blocked 0 "no delayed link with room for a delay cell at the other end"
  exit 1
}

# one hard blockage over each blocked stretch of a free span
set made 0
foreach span $spans {
  lassign $span y from to
  set first ""
  set width [$site getWidth]
  for {set x $from} {$x + $width <= $to} {incr x $width} {
    set hit [blocked [list $x $y [expr {$x + $width}] [expr {$y + [$site getHeight]}]] [dict get $best boxes]]
    if {$hit && $first eq ""} { set first $x }
    if {$first ne "" && (!$hit || $x + 2 * $width > $to)} {
      set last [expr {$hit ? $x + $width : $x}]
      odb::dbBlockage_create $block $first $y $last [expr {$y + [$site getHeight]}]
      incr made
      set first ""
    }
  }
}
result blocked 1 ""
puts [format "info: %s fed by %s over %.2f um, %d free sites under %d blockages, %s" \
  [dict get $best pin] [dict get $best driver] [dict get $best length] [dict get $best count] $made \
  [expr {$env(END) eq "both" ? "both ends blocked" : "[dict get $best score] runs of seven free sites at the other end"}]]

write_db $env(ODB_OUT)
set handle [open $env(LINK_OUT) w]
puts $handle "[dict get $best pin] [dict get $best driver]"
close $handle
