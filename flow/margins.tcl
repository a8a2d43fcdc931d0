#!/usr/bin/env tclsh
# margins.tcl CHECK PLACED.tsv ROUTED.tsv PERCENTILE [WINDOW_PS]
# Slack lost from placement to routing at each endpoint (column setup_ps or
# hold_ps of endpoint_slack.tcl), its percentile and that rounded up to 5 ps.
# With WINDOW_PS only endpoints within that much of the worst placed slack count.
lassign $argv check placed_file routed_file percentile window

source [file join [file dirname [info script]] slack_table.tcl]

set placed [read_column $placed_file ${check}_ps]
set routed [read_column $routed_file ${check}_ps]
set worst [tcl::mathfunc::min {*}[dict values $placed]]
set losses {}
dict for {endpoint slack} $placed {
  if {![dict exists $routed $endpoint]} continue
  if {$window ne "" && $slack > $worst + $window} continue
  lappend losses [expr {$slack - [dict get $routed $endpoint]}]
}
if {![llength $losses]} {
  puts stderr "margins.tcl: no endpoint in both files"
  exit 1
}
set loss [percentile $losses [expr {$percentile / 100.0}]]
set margin [expr {5 * int(ceil(max(0.0, $loss) / 5.0))}]
puts [format "check %s endpoints %d worst_placed_ps %.1f p%s_loss_ps %.1f margin_ps %d" \
  $check [llength $losses] $worst $percentile $loss $margin]
