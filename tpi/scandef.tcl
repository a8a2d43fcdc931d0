namespace eval tpi::scandef {}

proc tpi::scandef::pins {kind} {
  if {$kind eq "latch"} { return {D Q} }
  return {SI QN}
}

proc tpi::scandef::element_text {element} {
  lassign $element inst kind
  lassign [pins $kind] in out
  return "$inst ( IN $in ) ( OUT $out )"
}

# a lockup latch stays with the flop that launches into it, a head latch
# with the first flop
proc tpi::scandef::segments {chain} {
  set segments {}
  set current {}
  set partition ""
  set pending_head {}
  foreach element [dict get $chain elements] {
    lassign $element inst kind clock edge
    if {$kind eq "latch"} {
      if {$partition eq ""} {
        set pending_head $element
      } else {
        lappend current $element
        lappend segments [list $partition $current]
        set current {}
        set partition ""
      }
      continue
    }
    if {$partition ne "" && "${clock}_$edge" ne $partition} {
      lappend segments [list $partition $current]
      set current {}
    }
    set partition ${clock}_$edge
    if {$pending_head ne ""} {
      lappend current $pending_head
      set pending_head {}
    }
    lappend current $element
  }
  if {[llength $current]} { lappend segments [list $partition $current] }
  return $segments
}

proc tpi::scandef::write {path chains} {
  set longest 0
  foreach chain $chains {
    set length 0
    foreach element [dict get $chain elements] {
      if {[lindex $element 1] ne "latch"} { incr length }
    }
    set longest [expr {max($longest, $length)}]
  }
  set settings_in scan_in
  set settings_out scan_out
  if {[info exists ::tpi::scandef::ports]} { lassign $::tpi::scandef::ports settings_in settings_out }

  set body {}
  set count 0
  foreach chain $chains {
    set index [dict get $chain index]
    set segments [segments $chain]
    set start "PIN ${settings_in}\[$index\]"
    for {set number 0} {$number < [llength $segments]} {incr number} {
      lassign [lindex $segments $number] partition all
      set head {}
      set tail {}
      set elements $all
      if {[lindex $elements 0 1] eq "latch"} {
        set head [lrange $elements 0 1]
        set elements [lrange $elements 2 end]
      }
      if {[llength $elements] && [lindex $elements end 1] eq "latch"} {
        if {[llength $elements] == 1} {
          # a single flop between a head latch and a tail latch
          set head $all
          set elements {}
        } else {
          set tail [lrange $elements end-1 end]
          set elements [lrange $elements 0 end-2]
        }
      }
      lappend body "- chain${index}_seg$number"
      lappend body "  + PARTITION $partition MAXBITS $longest"
      lappend body "  + START $start"
      if {[llength $head]} {
        lappend body "  + ORDERED [join [lmap element $head { element_text $element }] { }]"
      }
      if {[llength $elements]} {
        lappend body "  + FLOATING [join [lmap element $elements { element_text $element }] { }]"
      }
      if {[llength $tail]} {
        lappend body "  + ORDERED [join [lmap element $tail { element_text $element }] { }]"
      }
      set all [lindex [lindex $segments $number] 1]
      set last [lindex $all end]
      lassign [pins [lindex $last 1]] in out
      if {$number + 1 < [llength $segments]} {
        set next [lindex [lindex $segments [expr {$number + 1}]] 1 0]
        lassign [pins [lindex $next 1]] next_in
        lappend body "  + STOP [lindex $next 0] $next_in ;"
        set start "[lindex $last 0] $out"
      } else {
        lappend body "  + STOP PIN ${settings_out}\[$index\] ;"
      }
      incr count
    }
  }
  set design [[tpi::edit::block] getName]
  set handle [open $path w]
  puts $handle "VERSION 5.8 ;"
  puts $handle "DIVIDERCHAR \"/\" ;"
  puts $handle "BUSBITCHARS \"\[\]\" ;"
  puts $handle "DESIGN $design ;"
  puts $handle ""
  puts $handle "SCANCHAINS $count ;"
  puts $handle [join $body \n]
  puts $handle "END SCANCHAINS"
  puts $handle ""
  puts $handle "END DESIGN"
  close $handle
}

proc tpi::scandef::fail {path message} {
  tpi::input_error "scandef $path: $message"
}

# elements come back as {inst kind clock edge floating in out}
proc tpi::scandef::parse {path} {
  if {![file readable $path]} { tpi::input_error "scandef: cannot read $path" }
  set handle [open $path]
  set text [::read $handle]
  close $handle
  regsub -all {#[^\n]*} $text {} text
  set start [string first "SCANCHAINS" $text]
  set stop [string first "END SCANCHAINS" $text]
  if {$start < 0 || $stop < 0} { fail $path "no SCANCHAINS section" }
  set section [string range $text $start [expr {$stop - 1}]]
  set statements [split [string range $section [expr {[string first ";" $section] + 1}] end] ";"]
  set declared 0
  regexp {SCANCHAINS\s+([0-9]+)} $section -> declared

  set segments {}
  foreach statement $statements {
    set words [regexp -all -inline {\S+} $statement]
    if {[llength $words] == 0} { continue }
    if {[lindex $words 0] ne "-"} { fail $path "unexpected text '[lrange $words 0 3]'" }
    set name [lindex $words 1]
    if {![regexp {^chain([0-9]+)_seg([0-9]+)$} $name -> chain number]} {
      fail $path "chain name $name is not chain<i>_seg<j>"
    }
    set record [dict create chain $chain number $number partition "" start {} stop {} elements {}]
    set mode ""
    set position 2
    set count [llength $words]
    while {$position < $count} {
      set word [lindex $words $position]
      if {$word eq "+"} {
        set mode [lindex $words [incr position]]
        incr position
        switch -- $mode {
          PARTITION {
            dict set record partition [lindex $words $position]
            incr position
            if {[lindex $words $position] eq "MAXBITS"} { incr position 2 }
          }
          START - STOP {
            dict set record [string tolower $mode] [lrange $words $position [expr {$position + 1}]]
            incr position 2
          }
          FLOATING - ORDERED {}
          default { fail $path "$name: unsupported statement + $mode" }
        }
        continue
      }
      if {$mode ni {FLOATING ORDERED}} { fail $path "$name: element $word outside FLOATING or ORDERED" }
      set inst $word
      set in ""
      set out ""
      incr position
      while {$position < $count && [lindex $words $position] eq "("} {
        set direction [lindex $words [expr {$position + 1}]]
        set pin [lindex $words [expr {$position + 2}]]
        if {[lindex $words [expr {$position + 3}]] ne ")"} { fail $path "$name: malformed pin of $inst" }
        if {$direction eq "IN"} { set in $pin } elseif {$direction eq "OUT"} { set out $pin }
        incr position 4
      }
      set kind [expr {$in eq "D" ? "latch" : "flop"}]
      dict lappend record elements [list $inst $kind $in $out [expr {$mode eq "FLOATING"}]]
    }
    lappend segments $record
  }
  if {$declared != [llength $segments]} {
    fail $path "SCANCHAINS declares $declared chains but lists [llength $segments]"
  }

  set chains {}
  set ordered [lsort -command tpi::scandef::segment_compare $segments]
  set current -1
  set items {}
  set partitions {}
  foreach record $ordered {
    set chain [dict get $record chain]
    if {$chain != $current} {
      if {$current >= 0} { lappend chains [finish $current $items $partitions] }
      set current $chain
      set items {}
      set partitions {}
    }
    set partition [dict get $record partition]
    if {![regexp {^(.+)_(rise|fall)$} $partition -> clock edge]} {
      fail $path "chain [dict get $record chain]: partition '$partition' is not <clock>_<edge>"
    }
    lappend partitions $partition
    foreach element [dict get $record elements] {
      lassign $element inst kind in out floating
      lappend items [list $inst $kind $clock $edge $floating $in $out]
    }
  }
  if {$current >= 0} { lappend chains [finish $current $items $partitions] }
  return [list chains $chains segments $ordered]
}

proc tpi::scandef::segment_compare {a b} {
  set order [expr {[dict get $a chain] - [dict get $b chain]}]
  if {$order != 0} { return $order }
  return [expr {[dict get $a number] - [dict get $b number]}]
}

proc tpi::scandef::finish {index items partitions} {
  set latches 0
  foreach item $items {
    if {[lindex $item 1] eq "latch"} { incr latches }
  }
  return [dict create index $index elements $items latches $latches partitions [lsort -unique $partitions]]
}

proc tpi::scandef::reaches {net target} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {$net eq $target} { return 1 }
    set driver [tpi::edit::driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![tpi::stitch::is_buffer $inst]} { return 0 }
    set net [tpi::stitch::input_net $inst]
  }
  return 0
}

proc tpi::scandef::check {path chains scan_in scan_out} {
  set block [tpi::edit::block]
  foreach chain $chains {
    set index [dict get $chain index]
    set label "chain $index"
    set bterm [$block findBTerm "${scan_in}\[$index\]"]
    if {$bterm eq "NULL"} { fail $path "$label: port ${scan_in}\[$index\] is missing from the database" }
    set net [$bterm getNet]
    foreach element [dict get $chain elements] {
      lassign $element inst_name kind clock edge floating in out
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { fail $path "$label: element $inst_name is missing from the database" }
      foreach pin [list $in $out] {
        if {[$inst findITerm $pin] eq "NULL"} { fail $path "$label: element $inst_name has no pin $pin" }
      }
      if {![reaches [tpi::edit::pin_net $inst $in] $net]} {
        fail $path "$label: element $inst_name $in is not connected to the previous element"
      }
      set net [tpi::edit::pin_net $inst $out]
    }
    set bterm [$block findBTerm "${scan_out}\[$index\]"]
    if {$bterm eq "NULL"} { fail $path "$label: port ${scan_out}\[$index\] is missing from the database" }
    if {![reaches [$bterm getNet] $net]} {
      fail $path "$label: ${scan_out}\[$index\] is not connected to the last element"
    }
  }
}

proc tpi::scandef::read {path} {
  set parsed [parse $path]
  set scan_in scan_in
  set scan_out scan_out
  if {[info exists ::tpi::scandef::ports]} { lassign $::tpi::scandef::ports scan_in scan_out }
  check $path [dict get $parsed chains] $scan_in $scan_out
  return [dict get $parsed chains]
}

proc tpi::scandef::compare {built read} {
  if {[llength $built] != [llength $read]} {
    error "SCANDEF read back [llength $read] chains, [llength $built] were built"
  }
  foreach one $built other $read {
    set left [lmap element [dict get $one elements] { lrange $element 0 1 }]
    set right [lmap element [dict get $other elements] { lrange $element 0 1 }]
    if {$left ne $right} {
      error "SCANDEF read back chain [dict get $one index] differently"
    }
  }
}
