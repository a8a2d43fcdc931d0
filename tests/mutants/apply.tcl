# tclsh apply.tcl ROOT FILE ANCHOR OPERATOR: plants one fault in ROOT/FILE at the line whose text is ANCHOR
source [file join [file dirname [info script]] operators.tcl]
lassign $argv root file anchor operator

set path [file join $root $file]
if {![file exists $path]} {
  puts "$file does not exist"
  exit 2
}
set channel [open $path r]
set lines [split [read $channel] \n]
close $channel

set matches [lsearch -all -exact [lmap line $lines {string trim $line}] $anchor]
if {[llength $matches] != 1} {
  puts "anchor found [llength $matches] times in $file"
  exit 2
}
set index [lindex $matches 0]
set line [lindex $lines $index]
set mutated [mutant::apply $operator $line $file]
if {$mutated eq $line} {
  puts "$operator does not apply to line [expr {$index + 1}] of $file"
  exit 2
}
lset lines $index $mutated
set channel [open $path w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "line [expr {$index + 1}]: $mutated"
