#!/usr/bin/env tclsh
# margins.tcl CHECK PLACED.tsv ROUTED.tsv PERCENTILE [WINDOW_PS]
# Slack lost from placement to routing at each endpoint (column setup_ps or
# hold_ps of endpoint_slack.tcl), its percentile and that rounded up to 5 ps.
# With WINDOW_PS only endpoints within that much of the worst placed slack count.
lassign $argv check placed_file routed_file percentile window

proc read_slacks {file check} {
  set handle [open $file]
  set header [split [gets $handle] \t]
  set column [lsearch -exact $header ${check}_ps]
  if {$column < 0} {
    error "$file has no column ${check}_ps"
  }
  set slacks [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set value [lindex $fields $column]
    if {[string is double -strict $value] && abs($value) < 1e29} {
      dict set slacks [lindex $fields 0] $value
    }
  }
  close $handle
  return $slacks
}

set placed [read_slacks $placed_file $check]
set routed [read_slacks $routed_file $check]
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
set losses [lsort -real $losses]
set rank [expr {max(0, int(ceil($percentile / 100.0 * [llength $losses])) - 1)}]
set loss [lindex $losses $rank]
set margin [expr {5 * int(ceil(max(0.0, $loss) / 5.0))}]
puts [format "check %s endpoints %d worst_placed_ps %.1f p%s_loss_ps %.1f margin_ps %d" \
  $check [llength $losses] $worst $percentile $loss $margin]
