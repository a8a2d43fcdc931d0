# usage: openroad -exit -no_init check_links.tcl
#   env: ODB SDC SCANDEF REPORT MARGIN_PS LEAF_MARGIN_PS TOLERANCE_PS [LINKS] [PREFIX]
set platform $env(FLOW_HOME)/platforms/asap7
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "links"}]
set margin $env(MARGIN_PS)
set leaf_margin $env(LEAF_MARGIN_PS)
set tolerance $env(TOLERANCE_PS)
set failures 0

source [file join [file dirname [info script]] common.tcl]

# scandef as a dict of scan input pin to the element before it, which is
# an instance name or "port NAME"
proc read_links {path} {
  set body [scanchains_body $path]
  set segments {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} { continue }
    if {![regexp {^- chain(\d+)_seg(\d+) (.*)$} $statement -> chain segment rest]} {
      error "unparsed statement in $path: [string range $statement 0 60]"
    }
    lappend segments [list $chain $segment $rest]
  }
  set links [dict create]
  foreach segment [lsort -integer -index 0 [lsort -integer -index 1 $segments]] {
    lassign $segment chain number rest
    if {$number == 0} {
      if {![regexp {\+ START PIN (\S+)} $rest -> port]} {
        error "chain$chain\_seg0 does not start at a port"
      }
      set previous [list port $port]
    }
    foreach clause [lrange [split $rest "+"] 1 end] {
      set clause [string trim $clause]
      set kind [lindex [split $clause " "] 0]
      if {$kind ni {FLOATING ORDERED}} { continue }
      set elements [string range $clause [string length $kind] end]
      set left [regsub -all {(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $elements ""]
      if {[string trim $left] ne ""} {
        error "chain$chain\_seg$number: unparsed elements [string range [string trim $left] 0 60]"
      }
      foreach {- name in out} [regexp -all -inline {(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $elements] {
        dict set links $name/$in $previous
        set previous $name
      }
    }
  }
  return $links
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  return [[$iterm getNet] getName]
}

# back from a pin through single-input cells to a clocked element or a port,
# as {launch cells}, launch being an instance name or "port NAME"
proc trace_back {iterm} {
  set net [$iterm getNet]
  set cells {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [list port [$bterm getName]] $cells] }
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} { return [list "" $cells] }
    set inst [[lindex $drivers 0] getInst]
    if {[clock_net $inst] ne ""} { return [list [$inst getName] $cells] }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $inputs] != 1} { return [list "" $cells] }
    lappend cells [$inst getName]
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $cells]
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
define_corners slow fast
foreach lib [glob $platform/lib/NLDM/*RVT_SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} { continue }
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/NLDM/*RVT_FF*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib] || [string match *250407* $lib]} { continue }
  read_liberty -corner fast $lib
}
read_db $env(ODB)
set block [ord::get_db_block]

if {[catch {read_links $env(SCANDEF)} links]} {
  result scandef_read 0 $links
  exit 1
}
if {[catch {report_section $env(REPORT) edits} edits] ||
    [catch {report_section $env(REPORT) refused} refused]} {
  result report_read 0 [expr {[info exists refused] ? $refused : $edits}]
  exit 1
}

# every scan input traced back to the element before it
set same [dict create]
set through [dict create]
set wrong {}
dict for {pin previous} $links {
  set iterm [pin_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend wrong "$pin not in the database"
    continue
  }
  set inst [$iterm getInst]
  set capture [clock_net $inst]
  lassign [trace_back $iterm] launch cells
  if {$capture eq "" || $launch ne $previous} {
    lappend wrong "$pin: traced to '$launch', SCANDEF gives '$previous', capture clock '$capture'"
    continue
  }
  set launch_clock [expr {[lindex $launch 0] eq "port" ? "" : [clock_net [$block findInst $launch]]}]
  dict set same $pin [expr {$launch_clock eq $capture}]
  dict set through $pin $cells
}
set same_count [tcl::mathop::+ 0 {*}[dict values $same]]
result traced [expr {[dict size $links] > 0 && [llength $wrong] == 0}] \
  "[llength $wrong] of [dict size $links] scan inputs, first [lrange $wrong 0 2]"
puts "info: [dict size $same] scan inputs, $same_count on a same-net link"

if {[info exists env(LINKS)]} {
  set handle [open $env(LINKS) w]
  dict for {pin flag} $same {
    puts $handle "$pin\t[dict get $links $pin]\t$flag"
  }
  close $handle
}

# delay rows
set unparsed {}
set timed {}
set delays 0
set delays_same 0
foreach row [lsearch -all -inline -index 0 $edits delay] {
  lassign $row - pin detail
  incr delays
  if {![dict exists $same $pin] || ![regexp {^(\S+) \S+$} $detail -> cell]} {
    lappend unparsed [join $row " "]
    continue
  }
  if {![dict get $same $pin]} { continue }
  incr delays_same
  if {$cell ni [dict get $through $pin]} {
    lappend unparsed "$pin: $cell is not between the pin and [dict get $links $pin]"
    continue
  }
  lappend timed [list $pin $cell]
}

# A same-net link was short only if its hold without the delay cell was
# below the leaf margin, so each such cell is taken out and the pin timed.
foreach entry $timed {
  lassign $entry pin cell
  set inst [$block findInst $cell]
  set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set tapped [$input getNet]
  set loads [lmap term [[$output getNet] getITerms] {expr {$term eq $output ? [continue] : $term}}]
  foreach term $loads {
    $term disconnect
    $term connect $tapped
  }
  odb::dbInst_destroy $inst
}
set early {}
if {[llength $timed] > 0} {
  read_sdc $env(SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  foreach entry $timed {
    lassign $entry pin cell
    set slack [get_property [get_pins $pin] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend unparsed "$pin: no hold slack without $cell ('$slack')"
    } elseif {$slack >= $leaf_margin + $tolerance} {
      lappend early [format "%s: %.1f ps without %s" $pin $slack $cell]
    }
  }
}
result delay_rows [expr {[llength $unparsed] == 0 && [llength $early] == 0}] \
  "[llength $early] same-net links delayed with hold at or above the $leaf_margin ps margin, first [lrange $early 0 2]; unparsed [lrange $unparsed 0 2]"
puts "info: $delays delay rows, $delays_same on same-net links, [llength $timed] timed without their cell"

# refused rows name the margin of their own link
set unparsed {}
set misstated {}
set short 0
foreach row [lsearch -all -inline -index 1 $refused shift_hold] {
  lassign $row pin - reason detail
  incr short
  if {$reason ne "SLACK" || ![dict exists $same $pin] ||
      ![regexp {^shift hold (-?[0-9.]+) ps below the (-?[0-9.]+) ps margin after reorder$} $detail -> hold stated]} {
    lappend unparsed [join $row " "]
    continue
  }
  set expected [expr {[dict get $same $pin] ? $leaf_margin : $margin}]
  if {$stated != $expected || $hold >= $stated} {
    lappend misstated "$pin ([expr {[dict get $same $pin] ? "same net" : "other"}]): $detail"
  }
}
result refused_margins [expr {[llength $unparsed] == 0 && [llength $misstated] == 0}] \
  "[llength $misstated] rows with the wrong margin, first [lrange $misstated 0 1]; unparsed [lrange $unparsed 0 1]"
puts "info: $short refused shift-hold rows"

exit [expr {$failures > 0}]
