# usage: openroad -exit -no_init check_far_links.tcl
#   env: ODB SCANDEF REPORT SDC_FUNC SDC_SHIFT SDC_CAPTURE TOLERANCE_PS LOAD_TOLERANCE
#        [EXPECT isolated] [LINKS] [PREFIX]
set platform $env(FLOW_HOME)/platforms/asap7
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "far"}]
set failures 0

source [file join [file dirname [info script]] common.tcl]

# scandef as a dict of chain number to its elements in shift order, each
# {name in out}, lockup latches included
proc read_chains {path} {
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
  set chains [dict create]
  foreach segment [lsort -integer -index 0 [lsort -integer -index 1 $segments]] {
    lassign $segment chain number rest
    if {$number == 0 && ![regexp {\+ START PIN (\S+)} $rest]} {
      error "chain$chain\_seg0 does not start at a port"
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
        dict lappend chains $chain [list $name $in $out]
      }
    }
  }
  return $chains
}

proc setting {rows key} {
  set values [lmap row $rows {expr {[lindex $row 0] eq $key ? [lindex $row 1] : [continue]}}]
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    error "no single numeric $key row in the settings"
  }
  return [lindex $values 0]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape" }
  list $x $y
}

proc center_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# manhattan distance in um between two points in database units
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::units)}
}

proc output_term {inst} {
  lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0
}

proc input_term {inst} {
  lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0
}

# back from a scan input through single-input cells, as {launch cells}
# with the cell nearest the pin first
proc trace_back {iterm} {
  set net [$iterm getNet]
  set cells {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [list "" $cells] }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} { return [list "" $cells] }
    set inst [[lindex $drivers 0] getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return [list [$inst getName] $cells] }
    set input [input_term $inst]
    if {$input eq ""} { return [list "" $cells] }
    lappend cells [$inst getName]
    set net [$input getNet]
  }
  return [list "" $cells]
}

# worst setup slack of a pin over every scene, ps
proc setup_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no setup slack at $pin ('$slack')"
  }
  return $slack
}

# worst load over max_capacitance of a pin in every scene, as {ratio load
# limit scene}, both from the timer's own capacitance check
proc load_ratio {pin} {
  set object [get_pins $pin]
  set name [string map {\\ {}} [get_full_name $object]]
  set net [get_nets -of_objects $object]
  set worst ""
  foreach scene [get_scenes *] {
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_capacitance -net $net -verbose -scenes $scene} message]
    set text [sta::redirect_string_end]
    if {$failed} { error "no capacitance check on $name: $message" }
    set current ""
    set limit ""
    foreach line [split $text \n] {
      if {[regexp {^Pin (\S+) } $line -> found]} {
        set current [string map {\\ {}} $found]
      } elseif {$current eq $name && [regexp {^max capacitance\s+([-0-9.eE+]+)\s*$} $line -> value]} {
        set limit $value
      } elseif {$current eq $name && $limit ne "" && [regexp {^capacitance\s+([-0-9.eE+]+)\s*$} $line -> load]} {
        if {$limit <= 0} { error "max_capacitance $limit on $name in $scene" }
        set ratio [expr {$load / $limit}]
        if {$worst eq "" || $ratio > [lindex $worst 0]} { set worst [list $ratio $load $limit $scene] }
      }
    }
  }
  if {$worst eq ""} { error "no max_capacitance reported on $name" }
  return $worst
}

proc figures {pin} {
  concat [setup_slack $pin] [load_ratio $pin]
}

# inputs
foreach key {ODB SCANDEF REPORT SDC_FUNC SDC_SHIFT SDC_CAPTURE} {
  if {![info exists env($key)] || ![file readable $env($key)]} {
    result inputs 0 "$key '[expr {[info exists env($key)] ? $env($key) : ""}]' is not a readable file"
    exit 1
  }
}
set tolerance $env(TOLERANCE_PS)
set load_tolerance $env(LOAD_TOLERANCE)
if {[catch {
  set settings [report_section $env(REPORT) settings]
  set edits [report_section $env(REPORT) edits]
  set margin [setting $settings setup_margin_ps]
  set ratio_limit [setting $settings load_ratio]
  set far_um [expr {2 * [setting $settings max_displacement_um]}]
  set latch_masters [lmap row $settings {expr {[lindex $row 0] in {lockup_high lockup_low} ? [lindex $row 1] : [continue]}}]
} message]} {
  result report_read 0 $message
  exit 1
}
if {[catch {read_chains $env(SCANDEF)} chains]} {
  result scandef_read 0 $chains
  exit 1
}

# design and timing in three modes at two corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set slow {}
set fast {}
foreach lib [glob $platform/lib/NLDM/*RVT_SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} { continue }
  lappend slow $lib
}
foreach lib [glob $platform/lib/NLDM/*RVT_FF*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib] || [string match *250407* $lib]} { continue }
  lappend fast $lib
}
foreach lib [concat $slow $fast] { read_liberty $lib }
if {[catch {read_db $env(ODB)} message] || [set block [ord::get_db_block]] eq "NULL"} {
  result db_read 0 "$env(ODB) not read: $message"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set modes [dict create func $env(SDC_FUNC) shift $env(SDC_SHIFT) capture $env(SDC_CAPTURE)]
if {[catch {
  dict for {mode path} $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  # sdc commands go to the command scene once scenes exist
  dict for {mode path} $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    read_sdc -mode $mode $path
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
} message]} {
  result timing_setup 0 $message
  exit 1
}

# scan inputs that an order or a swap fed: every element of a reordered
# run and the one after it, both swapped elements and the one after them
set unparsed {}
set fed [dict create]
foreach row $edits {
  lassign $row kind object detail
  if {$kind eq "order"} {
    if {![regexp {^chain (\d+)$} $object -> chain] || ![dict exists $chains $chain] ||
        ![regexp {^(\d+) flops from position (\d+) on \d+ leaves$} $detail -> length start]} {
      lappend unparsed [join $row " "]
      continue
    }
    foreach element [lrange [dict get $chains $chain] $start [expr {$start + $length}]] {
      dict set fed [join [lrange $element 0 1] /] order
    }
  } elseif {$kind eq "swap"} {
    set found 0
    dict for {chain elements} $chains {
      set names [lmap element $elements {lindex $element 0}]
      foreach name [list $object $detail] {
        set index [lsearch -exact $names $name]
        if {$index < 0} { continue }
        incr found
        foreach element [lrange $elements $index [expr {$index + 1}]] {
          dict set fed [join [lrange $element 0 1] /] swap
        }
      }
    }
    if {$found != 2} { lappend unparsed [join $row " "] }
  } elseif {$kind in {isolate delay} && ([llength $row] != 3 || ![regexp {^\S+ \S+$} $detail])} {
    lappend unparsed [join $row " "]
  }
}

# far links among them, fed from a flop; the length runs from the flop's
# scan output pin to the scan input pin
set drivers [dict create]
dict for {chain elements} $chains {
  set previous ""
  foreach element $elements {
    dict set drivers [join [lrange $element 0 1] /] $previous
    set previous $element
  }
}
set far {}
set near 0
set wrong {}
foreach pin [dict keys $fed] {
  set previous [dict get $drivers $pin]
  if {$previous eq ""} { continue }
  lassign $previous flop - out
  set iterm [pin_iterm $pin]
  set output [pin_iterm $flop/$out]
  if {$iterm eq "NULL" || $output eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend wrong "$pin or $flop/$out not in the database"
    continue
  }
  if {[[[$output getInst] getMaster] getName] in $latch_masters} { continue }
  lassign [trace_back $iterm] launch cells
  if {$launch ne $flop} {
    lappend wrong "$pin: traced to '$launch', SCANDEF gives '$flop'"
    continue
  }
  if {[catch {distance [pin_xy $output] [pin_xy $iterm]} length]} {
    lappend wrong $length
    continue
  }
  if {$length <= $far_um} {
    incr near
    continue
  }
  set buffers {}
  set delays {}
  foreach cell $cells {
    set master [[[$block findInst $cell] getMaster] getName]
    if {[regexp {^BUFx(2|4|8)_} $master]} {
      lappend buffers $cell
    } elseif {[regexp {^HB[1-4]xp67_} $master]} {
      lappend delays $cell
    } else {
      lappend wrong "$pin: $cell ($master) on the scan path is neither a buffer nor a delay cell"
    }
  }
  lappend far [dict create pin $pin flop $flop output $flop/$out length $length \
    buffers $buffers delays $delays]
}
result traced [expr {[dict size $fed] > 0 && [llength $wrong] == 0 && [llength $unparsed] == 0}] \
  "[dict size $fed] scan inputs fed by an order or swap, [llength $wrong] not traced, first [lrange $wrong 0 2]; unparsed rows [lrange $unparsed 0 1]"
set buffered [lmap link $far {expr {[llength [dict get $link buffers]] > 0 ? $link : [continue]}}]
set direct [lmap link $far {expr {[llength [dict get $link buffers]] == 0 ? $link : [continue]}}]
puts [format "info: %d scan inputs fed by an order or swap, %d near, %d far links beyond %.1f um, %d buffered, %d unbuffered" \
  [dict size $fed] $near [llength $far] $far_um [llength $buffered] [llength $direct]]

if {[info exists env(LINKS)] && $env(LINKS) ne ""} {
  set handle [open $env(LINKS) w]
  foreach link $far {
    puts $handle [join [list [dict get $link pin] [dict get $link flop] [format %.2f [dict get $link length]] \
      [join [dict get $link buffers] ,] [join [dict get $link delays] ,]] \t]
  }
  close $handle
}

# isolating buffers beside their flop
set misplaced {}
foreach link $far {
  set input [pin_xy [pin_iterm [dict get $link pin]]]
  set flop [pin_xy [pin_iterm [dict get $link output]]]
  foreach buffer [dict get $link buffers] {
    set at [center_xy [$block findInst $buffer]]
    if {[distance $at $flop] >= [distance $at $input]} {
      lappend misplaced [format "%s: buffer %s %.2f um from %s, %.2f um from the scan input" \
        [dict get $link pin] $buffer [distance $at $flop] [dict get $link flop] [distance $at $input]]
    }
  }
}
result buffers_beside_flop [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of [llength $buffered] buffered far links, first [lrange $misplaced 0 2]"

# delay cells beside the scan input
set misplaced {}
set delayed 0
foreach link $far {
  set input [pin_xy [pin_iterm [dict get $link pin]]]
  foreach delay [dict get $link delays] {
    incr delayed
    set inst [$block findInst $delay]
    set tapped [input_term $inst]
    if {$tapped eq ""} {
      lappend misplaced "[dict get $link pin]: delay cell $delay has no input net"
      continue
    }
    set feeding [lindex [lmap term [[$tapped getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set at [center_xy $inst]
    set to_input [distance $at $input]
    set to_feeding [distance $at [pin_xy $feeding]]
    if {$to_input >= $to_feeding} {
      lappend misplaced [format "%s: delay cell %s %.2f um from the scan input, %.2f um from %s" \
        [dict get $link pin] $delay $to_input $to_feeding [[$feeding getInst] getName]]
    }
  }
}
result delays_beside_input [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $delayed delay cells on far links, first [lrange $misplaced 0 2]"
puts "info: $delayed delay cells on far links"

# a flop left driving a far link has its setup margin and load allowance
set short {}
set heavy {}
set unread {}
foreach link $direct {
  set output [dict get $link output]
  if {[catch {figures $output} values]} {
    lappend unread "$output: $values"
    continue
  }
  lassign $values slack ratio load limit scene
  if {$slack < $margin - $tolerance} {
    lappend short [format "%s: %.1f ps on %s" $output $slack [dict get $link pin]]
  }
  if {$ratio > $ratio_limit + $load_tolerance} {
    lappend heavy [format "%s: %.2f fF of %.2f fF in %s on %s" $output $load $limit $scene [dict get $link pin]]
  }
}
result unbuffered_slack [expr {[llength $unread] == 0 && [llength $short] == 0}] \
  "[llength $short] of [llength $direct] flops below the $margin ps margin less $tolerance ps, first [lrange $short 0 2]; not timed [lrange $unread 0 1]"
result unbuffered_load [expr {[llength $unread] == 0 && [llength $heavy] == 0}] \
  "[llength $heavy] of [llength $direct] flops above $ratio_limit of max_capacitance, first [lrange $heavy 0 2]; not timed [lrange $unread 0 1]"

if {[info exists env(EXPECT)] && $env(EXPECT) eq "isolated"} {
  result all_isolated [expr {[llength $far] > 0 && [llength $direct] == 0}] \
    "[llength $direct] of [llength $far] far links without an isolating buffer, first [lrange [lmap link $direct {dict get $link pin}] 0 4]"
}

# Each isolating buffer is taken out and its flop timed on the long wire,
# as the order left it, since only a flop short of its margin or load
# allowance there may have one.
foreach link $buffered {
  set inst [$block findInst [lindex [dict get $link buffers] end]]
  set tapped [[input_term $inst] getNet]
  set output [output_term $inst]
  set loads [lmap term [[$output getNet] getITerms] {expr {$term eq $output ? [continue] : $term}}]
  foreach term $loads {
    $term disconnect
    $term connect $tapped
  }
  odb::dbInst_destroy $inst
}
set unneeded {}
set unread {}
if {[llength $buffered] > 0} {
  estimate_parasitics -placement
  foreach link $buffered {
    set output [dict get $link output]
    if {[catch {figures $output} values]} {
      lappend unread "$output: $values"
      continue
    }
    lassign $values slack ratio
    if {$slack >= $margin + $tolerance && $ratio <= $ratio_limit - $load_tolerance} {
      lappend unneeded [format "%s: %.1f ps, %.2f of max_capacitance without %s" \
        [dict get $link pin] $slack $ratio [lindex [dict get $link buffers] end]]
    }
  }
}
result buffered_needed [expr {[llength $unread] == 0 && [llength $unneeded] == 0}] \
  "[llength $unneeded] of [llength $buffered] buffers on flops with the $margin ps margin and $ratio_limit load allowance, first [lrange $unneeded 0 2]; not timed [lrange $unread 0 1]"

exit [expr {$failures > 0}]
