# tclsh tests/mutants/draw.tcl -seed S -count N -files GLOB...
# draws N lines at random from the tracked files that match, picks a fault for each from the
# operator list and appends the rows to table.tsv. Existing rows are never changed.
source [file join [file dirname [info script]] operators.tcl]
cd [file join [file dirname [info script]] .. ..]

set seed ""
set count 1
set patterns {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    -seed { set seed [lindex $argv [incr i]] }
    -count { set count [lindex $argv [incr i]] }
    -files { set patterns [lrange $argv [incr i] end]; break }
  }
}
if {![string is integer -strict $seed] || ![llength $patterns]} {
  puts stderr "usage: draw.tcl -seed S -count N -files GLOB..."
  exit 2
}

# expected catching test by file
set expectations {
  tpi/stitch.tcl   {tests/tpi/run.sh ^(chain_rules|flush|scandef_match|scandef_readback|report_chains)_}
  tpi/scandef.tcl  {tests/tpi/run.sh ^(scandef_match|scandef_readback|scandef_given|bad_input_scandef)}
  tpi/insert.tcl   {tests/tpi/run.sh ^(equiv_functional|control_testmode|cp_kind|insert|netlist_matches_odb)_}
  tpi/changes.tcl  {tests/tpi/run.sh ^changes_format_}
  tpi/report.tcl   {tests/tpi/run.sh ^(report_sections|report_chains|budget)_}
  tpi/settings.tcl {tests/tpi/run.sh ^(bad_input|insert|settings_sandbox)_}
  tpi/checks.tcl   {tests/tpi/run.sh ^(bad_input|insert|scandef_given)_}
  tpi/timing.tcl   {tests/tpi/run.sh ^(shift_endpoints|insert|report_sections)_}
  tpi/select.tcl   {tests/tpi/run.sh ^(cop|budget|cp_kind|control_testmode|untouched)_}
  tpi/cop.tcl      {tests/tpi/run.sh ^(cop|cp_kind|control_testmode)_}
  tpi/*            {tests/tpi/run.sh .}
  tests/bench/*    {tests/bench/run.sh .}
  tests/cases/tpi/* {tests/tpi/run.sh .}
  flow/capture_clocks.tcl {tests/cases/capture/run.sh ^capture}
  flow/vu_settle.sdc {flow/test.sh ^settle_timing}
  flow/settle_timing.* {flow/test.sh ^settle_timing}
  flow/*.sdc       {flow/test_frozen.sh ^frozen}
  flow/*.mk        {flow/test_frozen.sh ^frozen}
  flow/*           {tests/e2e/run.sh .}
  *                {{} .}
}

proc expected {file} {
  foreach {pattern test} $::expectations {
    if {[string match $pattern $file]} { return "[lindex $test 0]:[lindex $test 1]" }
  }
}

set files {}
foreach path [split [exec git ls-files] \n] {
  foreach pattern $patterns {
    set depth [llength [file split $pattern]]
    if {[string match $pattern $path] && [llength [file split $path]] == $depth} { lappend files $path; break }
  }
}
if {![llength $files]} {
  puts stderr "no tracked file matches $patterns"
  exit 2
}

set table tests/mutants/table.tsv
if {![file exists $table]} {
  set channel [open $table w]
  puts $channel "id\tfile\tanchor\toperator\texpected\tnote"
  close $channel
}
set channel [open $table r]
set taken {}
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  lassign [split $line \t] id file anchor
  dict set taken "$file\t$anchor" 1
  if {[string match "s$seed.*" $id]} {
    puts stderr "seed $seed was drawn before"
    exit 2
  }
}
close $channel

# lines that are unique in their file and that some operator changes
proc candidates {file} {
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set seen {}
  foreach line $lines { dict incr seen [string trim $line] }
  set found {}
  foreach line $lines {
    set anchor [string trim $line]
    if {[dict get $seen $anchor] != 1 || [string first \t $anchor] >= 0} continue
    set operators [mutant::applicable $line $file]
    if {[llength $operators]} { lappend found [list $anchor $operators] }
  }
  return $found
}

expr {srand($seed)}
set rows {}
set attempts 0
while {[llength $rows] < $count && [incr attempts] < 1000} {
  set file [lindex $files [expr {int(rand() * [llength $files])}]]
  set lines [candidates $file]
  if {![llength $lines]} continue
  lassign [lindex $lines [expr {int(rand() * [llength $lines])}]] anchor operators
  set operator [lindex $operators [expr {int(rand() * [llength $operators])}]]
  if {[dict exists $taken "$file\t$anchor"]} continue
  dict set taken "$file\t$anchor" 1
  lappend rows [join [list s$seed.[expr {[llength $rows] + 1}] $file $anchor $operator [expected $file] ""] \t]
}

set channel [open $table a]
foreach row $rows {
  puts $channel $row
  puts $row
}
close $channel
