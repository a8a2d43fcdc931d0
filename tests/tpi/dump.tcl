# openroad -exit -no_init -no_splash dump.tcl, env DUMP_ODB and DUMP_VERILOG
# writes the database connectivity as Verilog of its own. An internal net that carries a
# port's name but not the port is renamed, since write_verilog would merge it with the port.
read_db $env(DUMP_ODB)
set block [ord::get_db_block]

# the database keeps the escapes of hierarchical names (a\[0\]), the netlist does not
proc escaped {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
  return "\\$name "
}

# ports and buses
set width {}
set direction {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set known [expr {[dict exists $width $base] ? [dict get $width $base] : 0}]
    dict set width $base [expr {max($known, $index + 1)}]
  } else {
    set base $name
    dict set width $base 0
  }
  dict set direction $base [string tolower [$bterm getIoType]]
}

# one name per net: its first port, else its own name unless a port already has it
set net_name {}
set assigns {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set first [[lindex $bterms 0] getName]
    dict set net_name [$net getName] $first
    foreach other [lrange $bterms 1 end] {
      if {[$other getIoType] eq "OUTPUT"} { lappend assigns [list [$other getName] $first] }
    }
  } else {
    set name [$net getName]
    if {[$block findBTerm $name] ne "NULL"} { set name "${name}_internal" }
    dict set net_name [$net getName] $name
  }
}

set out [open $env(DUMP_VERILOG) w]
set ports [lsort [dict keys $width]]
puts $out "module [$block getName] ([join [lmap port $ports {escaped $port}] {, }]);"
foreach port $ports {
  set w [dict get $width $port]
  set range [expr {$w ? "\[[expr {$w - 1}]:0\] " : ""}]
  puts $out "  [dict get $direction $port] $range[escaped $port];"
}
dict for {db_name name} $net_name {
  if {[$block findBTerm $name] ne "NULL" || [regexp {^(.*)\[\d+\]$} $name -> base] && [dict exists $width $base]} continue
  puts $out "  wire [escaped $name];"
}

proc reference {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && [dict exists $::width $base]} {
    return "[escaped $base]\[$index\]"
  }
  return [escaped $name]
}

foreach pair $assigns {
  lassign $pair to from
  puts $out "  assign [reference $to] = [reference $from];"
}

# bus pins of a macro are connected as one concatenation, open bits on wires of their own
set open 0
foreach inst [$block getInsts] {
  set connections {}
  set bus_bits {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set signal ""
    if {$net ne "NULL"} { set signal [reference [dict get $net_name [$net getName]]] }
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index]} {
      if {$signal eq ""} {
        set signal "\\open_[incr open] "
        puts $out "  wire $signal;"
      }
      dict set bus_bits $base $index $signal
    } elseif {$signal ne ""} {
      lappend connections ".$pin\($signal\)"
    }
  }
  dict for {base bits} $bus_bits {
    set ordered {}
    foreach index [lsort -integer -decreasing [dict keys $bits]] { lappend ordered [dict get $bits $index] }
    lappend connections ".$base\(\{[join $ordered {, }]\}\)"
  }
  if {![llength $connections]} continue
  puts $out "  [[$inst getMaster] getName] [escaped [$inst getName]] ([join $connections {, }]);"
}
puts $out "endmodule"
close $out
