#!/usr/bin/env tclsh
# hold_loss_by_link.tcl EARLIER.tsv ROUTED.tsv LINKS.tsv
# Shift-hold slack lost at each SI pin between two endpoint_slack.tcl tables,
# split by whether the launching register shares the capturing one's clock
# net (shift_hold_links.tcl)
lassign $argv earlier_file routed_file links_file

proc read_table {file column} {
  set handle [open $file]
  set header [split [gets $handle] \t]
  set index [lsearch -exact $header $column]
  if {$index < 0} { error "$file has no column $column" }
  set values [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set values [lindex $fields 0] [lindex $fields $index]
  }
  close $handle
  return $values
}

proc percentile {values share} {
  set values [lsort -real $values]
  return [lindex $values [expr {max(0, int(ceil($share * [llength $values])) - 1)}]]
}

set earlier [read_table $earlier_file hold_ps]
set routed [read_table $routed_file hold_ps]
set links [read_table $links_file same_leaf]
set groups [dict create 0 {} 1 {}]
set unmatched 0
dict for {endpoint same} $links {
  if {![dict exists $earlier $endpoint] || ![dict exists $routed $endpoint]} { incr unmatched; continue }
  set before [dict get $earlier $endpoint]
  set after [dict get $routed $endpoint]
  if {![string is double -strict $before] || ![string is double -strict $after] || abs($before) > 1e29 || abs($after) > 1e29} {
    incr unmatched
    continue
  }
  dict lappend groups $same [expr {$before - $after}]
}
if {[llength [dict get $groups 0]] + [llength [dict get $groups 1]] == 0} {
  puts stderr "hold_loss_by_link.tcl: no SI pin in all three tables"
  exit 1
}
puts "link\tpins\tp50_loss_ps\tp90_loss_ps\tp99_loss_ps\tmax_loss_ps"
foreach {same label} {1 same_clock_net 0 other_clock_net} {
  set losses [dict get $groups $same]
  if {[llength $losses] == 0} { puts "$label\t0\t-\t-\t-\t-"; continue }
  puts [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $label [llength $losses] [percentile $losses 0.5] \
    [percentile $losses 0.9] [percentile $losses 0.99] [tcl::mathfunc::max {*}$losses]]
}
puts "unmatched\t$unmatched"
