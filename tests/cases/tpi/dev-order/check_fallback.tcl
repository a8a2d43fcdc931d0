# usage: openroad -exit -no_init check_fallback.tcl
#   env: ODB REPORT PIN DRIVER EXPECT (input, driver or unmended) [PREFIX]
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "fallback"}]
set failures 0

source [file join [file dirname [info script]] common.tcl]

proc setting {rows key} {
  set values [lmap row $rows {expr {[lindex $row 0] eq $key ? [lindex $row 1] : [continue]}}]
  if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
    error "no single numeric $key row in the settings"
  }
  return [lindex $values 0]
}

# input pins and output ports on the net of an output pin
proc sinks {output} {
  set net [$output getNet]
  if {$net eq "NULL"} { return {} }
  set found [lmap term [$net getITerms] {expr {$term ne $output && [$term isInputSignal] ? $term : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend found $bterm }
  }
  return $found
}

proc term_name {term} {
  if {[catch {$term getInst} inst]} { return "port [$term getName]" }
  return "[$inst getName]/[[$term getMTerm] getName]"
}

# back from a scan input through single-input cells to a clocked element,
# as {launch cells} with the cell nearest the pin first
proc trace_back {iterm} {
  set net [$iterm getNet]
  set cells {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [list "" $cells] }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $drivers] != 1} { return [list "" $cells] }
    set inst [[lindex $drivers 0] getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return [list [$inst getName] $cells] }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}]
    if {[llength $inputs] != 1} { return [list "" $cells] }
    lappend cells [$inst getName]
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $cells]
}

# inputs
foreach key {ODB REPORT} {
  if {![info exists env($key)] || ![file readable $env($key)]} {
    result inputs 0 "$key '[expr {[info exists env($key)] ? $env($key) : ""}]' is not a readable file"
    exit 1
  }
}
set pin $env(PIN)
set expected_driver $env(DRIVER)
set expect $env(EXPECT)
if {$expect ni {input driver unmended}} {
  result inputs 0 "EXPECT '$expect' is not input, driver or unmended"
  exit 1
}
if {[catch {
  set reach [expr {8 * [setting [report_section $env(REPORT) settings] max_displacement_um]}]
  set edits [report_section $env(REPORT) edits]
} message]} {
  result report_read 0 $message
  exit 1
}
if {[catch {read_db $env(ODB)} message] || [set block [ord::get_db_block]] eq "NULL"} {
  result db_read 0 "$env(ODB) not read: $message"
  exit 1
}
set units [$block getDbUnitsPerMicron]

# the link as the report and the database give it
set iterm [pin_iterm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  result traced 0 "$pin is not a connected pin of $env(ODB)"
  exit 1
}
lassign [trace_back $iterm] launch cells
result traced [expr {$launch eq $expected_driver}] "$pin traced to '$launch' through {$cells}, $expected_driver expected"
if {$launch ne $expected_driver} { exit 1 }
set driver [$block findInst $launch]
set input [$iterm getInst]
set delays [lmap cell $cells {
  expr {[regexp {^HB[1-4]xp67_} [[[$block findInst $cell] getMaster] getName]] ? $cell : [continue]}
}]
set delay_rows [lmap row $edits {expr {[lindex $row 0] eq "delay" && [lindex $row 1] eq $pin ? [lindex $row 2] : [continue]}}]
set unmended_rows [lmap row $edits {expr {[lindex $row 0] eq "unmended" && [lindex $row 1] eq $pin ? [lindex $row 2] : [continue]}}]
set named [lsort [lmap detail $delay_rows {lindex $detail 0}]]
puts "info: $pin fed by $launch through {$cells}, [llength $delay_rows] delay rows, [llength $unmended_rows] unmended rows"

if {$expect eq "unmended"} {
  # one row over every round, and nothing left on the link
  set rows [lmap row $edits {expr {[lindex $row 0] in {delay unmended taken_back} && [lindex $row 1] eq $pin ? [join $row " "] : [continue]}}]
  set ok [expr {[llength $rows] == 1 && [llength $unmended_rows] == 1 &&
                [string match "*no legal site for a delay cell*" [lindex $unmended_rows 0]]}]
  result unmended_once $ok \
    "[llength $unmended_rows] unmended rows and [llength $rows] delay, unmended or taken_back rows for $pin, one unmended row with no legal site for a delay cell expected: [lrange $rows 0 3]"
  result no_delay_cell [expr {[llength $delays] == 0 && [llength $delay_rows] == 0}] \
    "[llength $delays] delay cells {$delays} between $launch and $pin, [llength $delay_rows] delay rows"
} else {
  result delay_rows [expr {[llength $delays] > 0 && $named eq [lsort $delays] && [llength $unmended_rows] == 0}] \
    "delay cells {$delays} on the link, delay rows name {$named}, unmended rows {$unmended_rows}"

  # each delay cell at the other end, and clear of the blocked one
  set near [expr {$expect eq "input" ? $input : $driver}]
  set far [expr {$expect eq "input" ? $driver : $input}]
  set misplaced {}
  foreach cell $delays {
    set inst [$block findInst $cell]
    set to_near [instance_gap $inst $near]
    set to_far [instance_gap $inst $far]
    set where [format "%s %.2f um from %s, %.2f um from %s" $cell $to_near [$near getName] $to_far [$far getName]]
    puts "info: $where"
    if {$to_near > $reach || $to_far <= $reach} { lappend misplaced $where }
  }
  result delay_beside_$expect [expr {[llength $delays] > 0 && [llength $misplaced] == 0}] \
    "[llength $misplaced] of [llength $delays] delay cells not within $reach um of [$near getName] and beyond it from [$far getName]: [lrange $misplaced 0 2]"

  # each delay cell feeds the next cell of the link alone, the last one the pin
  set wrong {}
  set next $iterm
  foreach cell $cells {
    set inst [$block findInst $cell]
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set loads [sinks $output]
    if {$cell in $delays && ([llength $loads] != 1 || [lindex $loads 0] ne $next)} {
      lappend wrong "$cell drives {[lmap term $loads {term_name $term}]}, [term_name $next] alone expected"
    }
    set next [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]
  }
  result delay_drives_only_pin [expr {[llength $delays] > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] of [llength $delays] delay cells: [lrange $wrong 0 1]"
}

if {[catch {check_placement -verbose} message]} {
  result placement_legal 0 "check_placement failed with $message, the DPL warnings above name the cells"
} else {
  result placement_legal 1 ""
}

exit [expr {$failures > 0}]
