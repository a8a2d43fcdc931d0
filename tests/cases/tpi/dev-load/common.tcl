set failures 0

proc result {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $::prefix\_$name"
    return
  }
  set shown [lrange $problems 0 4]
  if {[llength $problems] > 5} { lappend shown "[expr {[llength $problems] - 5}] more" }
  puts "FAIL $::prefix\_$name: [join $shown {; }]"
  incr ::failures
}

proc check {name body} {
  if {[catch {uplevel #0 $body} problems]} {
    result $name [list "check stopped: $problems"]
  } else {
    result $name $problems
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc read_settings {path} {
  set interp [interp create -safe]
  set before [$interp eval {info vars}]
  $interp eval [read_text $path]
  set values {}
  foreach name [$interp eval {info vars}] {
    if {$name ni $before} { dict set values $name [$interp eval [list set $name]] }
  }
  interp delete $interp
  return $values
}

proc section {text name} {
  set rows {}
  set on 0
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^== (\S+) ==$} $line -> title]} {
      set on [expr {$title eq $name}]
      if {$on} {
        set found 1
        set header {}
      }
      continue
    }
    if {!$on || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} { error "unparsed $name row: $line" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  if {!$found} { error "report has no $name section" }
  return $rows
}

# max_capacitance of every output pin in the Liberty files, fF, and
# max_transition of every pin, ps, the library default where a pin has none
proc read_limits {corner files} {
  foreach path $files {
    set pattern {capacitive_load_unit|time_unit|^\s*(cell|pin) \(|max_capacitance|max_transition}
    if {[string match *.gz $path]} {
      set text [exec zcat $path | grep -E $pattern]
    } else {
      set text [exec grep -E $pattern $path]
    }
    set cell ""
    set pin ""
    set default ""
    foreach line [split $text \n] {
      if {[regexp {capacitive_load_unit\s*\(\s*([^)]*)\)} $line -> unit]} {
        if {[string map {" " ""} $unit] ne "1,ff"} { error "$path gives capacitance in $unit, not 1,ff" }
      } elseif {[regexp {time_unit\s*:\s*"?([^";]*)"?} $line -> unit]} {
        if {[string trim $unit] ne "1ps"} { error "$path gives time in $unit, not 1ps" }
      } elseif {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> default]} {
      } elseif {[regexp {^\s*cell \(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
        if {$default ne ""} { dict set ::transitions $corner $cell "" $default }
      } elseif {[regexp {^\s*pin \(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
        dict set ::limits $corner $cell $pin $value
      } elseif {[regexp {max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
        dict set ::transitions $corner $cell $pin $value
      }
    }
  }
}

proc transition_of {corner master pin} {
  foreach key [list $pin ""] {
    if {[dict exists $::transitions $corner $master $key]} { return [dict get $::transitions $corner $master $key] }
  }
  error "no max_transition for $master/$pin in the $corner Liberty"
}

# Worst slew at a driver's output and its load pins, ps, raised by the 1.05
# late derate, against the smallest max_transition among them at the slow
# corner: {slew limit}
proc slew_state {term} {
  set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  set net [get_nets -of_objects $pin]
  set slew 0.0
  set limit 1e9
  foreach other [concat $pin [get_pins -quiet -of_objects $net -filter "direction == input"]] {
    set value [get_property $other slew_max]
    if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
    set master [get_property [get_cells -of_objects $other] ref_name]
    set limit [expr {min($limit, [transition_of slow $master [get_property $other lib_pin_name]])}]
  }
  return [list [expr {1.05 * $slew}] $limit]
}

proc limit_of {corner master pin} {
  if {![dict exists $::limits $corner $master $pin]} {
    error "no max_capacitance for $master/$pin in the $corner Liberty"
  }
  return [dict get $::limits $corner $master $pin]
}

# rows of the specification, smallest drive first
set rows {
  AND2 {x2 x4 x6} OR2 {x2 x4 x6} NAND2 {xp5 x1 x2} NOR2 {xp33 x1 x2}
  BUF {x2 x4 x8} XOR2 {xp5 x1 x2} AND3 {x1 x2 x4} OR3 {x1 x2 x4}
  AND4 {x1 x2} OR4 {x1 x2} NAND3 {xp33 x1 x2} NOR3 {xp33 x1 x2}
  NAND4 {xp25 xp75} NOR4 {xp25 xp75} SDFH {x1 x2 x3 x4} SDFL {x1 x2 x3 x4}
}
set site_gates {AND2 OR2 NAND2 NOR2}

# {function drive flavour} of a master, or an error for a master of no row
proc parse_master {master} {
  if {![regexp {^([A-Z]+[0-9]?)(x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
    error "master $master is not of a row"
  }
  return [list $function $drive $flavour]
}

proc master_of {function drive flavour} { return ${function}${drive}_ASAP7_75t_$flavour }

# place of a drive in its row, -1 when the row lacks it
proc drive_index {function drive} {
  if {![dict exists $::rows $function]} { return -1 }
  return [lsearch -exact [dict get $::rows $function] $drive]
}

