# usage: openroad -exit -no_init check_scan_out.tcl
#   env: ODB SCANDEF REPORT [BEFORE] [TAILS_OUT] [PREFIX]
# BEFORE is the TAILS_OUT file of the database that reorder started from.
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "scan_out"}]
set failures 0
foreach key {BEFORE TAILS_OUT} {
  if {[info exists env($key)] && $env($key) eq ""} { unset env($key) }
}

source [file join [file dirname [info script]] common.tcl]

proc setting {rows key} {
  set values [lmap row $rows {expr {[lindex $row 0] eq $key ? [lindex $row 1] : [continue]}}]
  if {[llength $values] != 1} { error "no single $key row in the settings" }
  return [lindex $values 0]
}

# elements of the segment that stops at each port, by port name
proc last_segments {path} {
  set body [scanchains_body $path]
  set found [dict create]
  foreach statement [split $body ";"] {
    if {![regexp {^\s*- chain\d+_seg\d+ .*\+ STOP PIN (\S+)\s*$} $statement -> port]} { continue }
    set names {}
    foreach {- name} [regexp -all -inline {(\S+) \( IN \S+ \) \( OUT \S+ \)} $statement] { lappend names $name }
    dict set found $port $names
  }
  return $found
}

proc output_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# inputs
foreach key {ODB SCANDEF REPORT} {
  if {![info exists env($key)] || ![file readable $env($key)]} {
    result inputs 0 "$key '[expr {[info exists env($key)] ? $env($key) : ""}]' is not a readable file"
    exit 1
  }
}
if {[catch {
  set settings [report_section $env(REPORT) settings]
  set count [setting $settings chains]
  set scan_out [setting $settings scan_out]
  set step [setting $settings max_displacement_um]
  if {![string is double -strict $step] || ![string is integer -strict $count]} {
    error "max_displacement_um '$step' or chains '$count' is not a number"
  }
  set edits [report_section $env(REPORT) edits]
  set segments [last_segments $env(SCANDEF)]
} message]} {
  result report_read 0 $message
  exit 1
}
set before [dict create]
if {[info exists env(BEFORE)]} {
  if {[catch {read_text $env(BEFORE)} text]} {
    result before_read 0 $text
    exit 1
  }
  foreach line [split [string trim $text] "\n"] {
    if {[llength $line] != 5} {
      result before_read 0 "line '$line' of $env(BEFORE) not understood"
      exit 1
    }
    dict set before [lindex $line 0] [lrange $line 1 end]
  }
}
if {[catch {read_db $env(ODB)} message] || [set block [ord::get_db_block]] eq "NULL"} {
  result db_read 0 "$env(ODB) not read: $message"
  exit 1
}
set units [$block getDbUnitsPerMicron]

# the element before each port, through a scan-out buffer where there is one
set untraced {}
set unbuffered {}
set far {}
set latched {}
set buffers [dict create]
set direct [dict create]
set tails [dict create]
set flop_tails 0
set farthest 0.0
for {set index 0} {$index < $count} {incr index} {
  set port "$scan_out\[$index\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    lappend untraced "no port $port"
    continue
  }
  set term [output_driver [$bterm getNet]]
  set buffer NULL
  if {$term ne "NULL" && [string match tpi_scan_out_* [[$term getInst] getName]]} {
    set buffer [$term getInst]
    set term [output_driver [[$buffer findITerm A] getNet]]
  }
  if {$term eq "NULL"} {
    lappend untraced "$port has no driving element"
    continue
  }
  set element [$term getInst]
  set name [$element getName]
  set pin [[$term getMTerm] getName]
  set master [[$element getMaster] getName]
  if {![dict exists $segments $port] || $name ni [dict get $segments $port]} {
    lappend untraced "$port is fed from $name, which the SCANDEF segment stopping at $port does not list"
  }
  set buffer_name [expr {$buffer eq "NULL" ? "-" : [$buffer getName]}]
  lassign [expr {$buffer eq "NULL" ? {0 0} : [$buffer getLocation]}] x y
  dict set tails $index [list $name $buffer_name $x $y]

  if {[string match DHL* $master] || [string match DLL* $master]} {
    if {$buffer ne "NULL" || $pin ne "Q"} { lappend latched "$port fed from $name/$pin through $buffer_name" }
    continue
  }
  if {![string match SDF* $master]} {
    lappend untraced "$port is fed from $name ($master), neither a scan flop nor a latch"
    continue
  }
  incr flop_tails

  # A flop drives its port itself only where an unbuffered row says that no
  # site was free. The row of a tail that reorder kept is in the insert report,
  # so a tail that was unbuffered in the database before counts as listed.
  set listed [lmap row $edits {expr {[lindex $row 0] eq "unbuffered" && [lindex $row 1] eq $port ? $row : [continue]}}]
  if {$buffer eq "NULL" && [dict exists $before $index]} {
    lassign [dict get $before $index] old_name old_buffer
    if {$old_buffer eq "-" && $old_name eq $name} { set listed [list "kept from the database before"] }
  }
  if {$buffer eq "NULL" && [llength $listed]} {
    dict set direct $port $name
    if {$pin ne "QN"} { lappend unbuffered "$port fed from $name/$pin, not QN" }
    continue
  }
  set ports [lmap other [[$term getNet] getBTerms] {$other getName}]
  if {[llength $ports]} { lappend unbuffered "$name/$pin carries port [join $ports {, }]" }
  if {$buffer eq "NULL"} {
    lappend unbuffered "$name drives $port with no scan-out buffer and no unbuffered row for the port"
    continue
  }
  dict set buffers [$buffer getName] $index
  if {![regexp {^BUF(x2|x4|x8)_ASAP7_75t_(R|L|SL)$} [[$buffer getMaster] getName]] || $pin ne "QN"} {
    lappend unbuffered "$buffer_name ([[$buffer getMaster] getName]) fed from $name/$pin"
  }
  set distance [instance_gap $element $buffer]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 8 * $step + 1e-6} {
    lappend far [format "%s %.2f um from %s" $buffer_name $distance $name]
  }
}
foreach inst [$block getInsts] {
  if {[string match tpi_scan_out_* [$inst getName]] && ![dict exists $buffers [$inst getName]]} {
    lappend unbuffered "[$inst getName] drives no port of a chain that ends on a flop"
  }
}
foreach row $edits {
  if {[lindex $row 0] eq "unbuffered" && ![dict exists $direct [lindex $row 1]]} {
    lappend unbuffered "unbuffered row for [lindex $row 1], which no tail flop drives directly"
  }
}
result traced [expr {[llength $untraced] == 0}] "[lrange $untraced 0 2]"
result tail_flops_buffered [expr {[llength $unbuffered] == 0}] "[llength $unbuffered] problems, first [lrange $unbuffered 0 2]"
result buffers_near [expr {[llength $far] == 0}] "farther than [expr {8 * $step}] um: [lrange $far 0 2]"
result tail_latches_direct [expr {[llength $latched] == 0}] "[lrange $latched 0 2]"
puts [format "info: %d of %d chains end on a flop, %d scan-out buffers, %d unbuffered, farthest %.2f um from its flop" \
  $flop_tails $count [dict size $buffers] [dict size $direct] $farthest]

if {[info exists env(TAILS_OUT)]} {
  set handle [open $env(TAILS_OUT) w]
  dict for {index tail} $tails { puts $handle [list $index {*}$tail] }
  close $handle
}

# A swap at the tail keeps the buffer, which stays put unless the new tail is
# more than twice max_displacement_um away.
if {[dict size $before]} {
  set lost {}
  set stranded {}
  set swapped {}
  dict for {index tail} $tails {
    if {![dict exists $before $index]} { continue }
    lassign [dict get $before $index] old_name old_buffer old_x old_y
    lassign $tail name buffer_name x y
    if {$old_buffer eq "-" || $buffer_name eq "-"} { continue }
    if {$buffer_name ne $old_buffer} { lappend lost "chain $index: $old_buffer replaced by $buffer_name" }
    if {$name eq $old_name} { continue }
    set rows [lmap row $edits {
      expr {[lindex $row 0] eq "swap" && [lsort [lrange $row 1 2]] eq [lsort [list $name $old_name]] ? $row : [continue]}
    }]
    lappend swapped "chain $index $old_name to $name ([llength $rows] swap rows)"
    set distance [instance_gap [$block findInst $name] [$block findInst $buffer_name]]
    if {$x == $old_x && $y == $old_y && $distance > 2 * $step + 1e-6} {
      lappend stranded [format "%s left %.2f um from new tail %s" $buffer_name $distance $name]
    }
  }
  result buffers_kept [expr {[llength $lost] == 0}] "[lrange $lost 0 2]"
  result buffers_follow_tail [expr {[llength $stranded] == 0}] "[lrange $stranded 0 2]"
  if {[llength $swapped]} {
    puts "info: tails changed by reorder: [join $swapped {; }]"
  } else {
    puts "info: no chain that ends on a flop changed its tail, so no swap reached a tail"
  }
}

exit [expr {$failures > 0}]
