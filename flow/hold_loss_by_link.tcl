#!/usr/bin/env tclsh
# hold_loss_by_link.tcl EARLIER.tsv ROUTED.tsv LINKS.tsv
# Shift-hold slack lost at each SI pin between two endpoint_slack.tcl tables,
# split by whether the launching register shares the capturing one's clock
# net (shift_hold_links.tcl)
lassign $argv earlier_file routed_file links_file

source [file join [file dirname [info script]] slack_table.tcl]

set earlier [read_column $earlier_file hold_ps]
set routed [read_column $routed_file hold_ps]
set links [read_column $links_file same_leaf 0]
dict for {endpoint same} $links {
  if {$same ni {0 1}} { error "$links_file gives $endpoint the same_leaf value '$same'" }
}
set groups [dict create 0 {} 1 {}]
set unmatched 0
dict for {endpoint same} $links {
  if {![dict exists $earlier $endpoint] || ![dict exists $routed $endpoint]} { incr unmatched; continue }
  dict lappend groups $same [expr {[dict get $earlier $endpoint] - [dict get $routed $endpoint]}]
}
if {[llength [dict get $groups 0]] + [llength [dict get $groups 1]] == 0} {
  puts stderr "hold_loss_by_link.tcl: no SI pin in all three tables"
  exit 1
}
puts "link\tpins\tp50_loss_ps\tp90_loss_ps\tp99_loss_ps\tmax_loss_ps\tmargin_ps"
foreach {same label} {1 same_clock_net 0 other_clock_net} {
  set losses [dict get $groups $same]
  if {[llength $losses] == 0} { puts "$label\t0\t-\t-\t-\t-\t-"; continue }
  set loss [percentile $losses 0.99]
  puts [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $label [llength $losses] [percentile $losses 0.5] \
    [percentile $losses 0.9] $loss [tcl::mathfunc::max {*}$losses] [expr {5 * int(ceil(max(0.0, $loss) / 5.0))}]]
}
puts "unmatched\t$unmatched"
