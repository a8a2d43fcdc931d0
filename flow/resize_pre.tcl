# test-control trees
# scan_en and test_mode are held by case analysis in every SDC, and the
# repair leaves constant nets alone, so each would stay one unbuffered net on
# thousands of pins. For this step alone their case analysis is lifted, and
# each port gets a buffer that the repair then sizes and buffers further.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# scan_en tree
# The BIST controller gives scan_en one controller cycle to settle at every
# SE pin, and the repair alone strings its buffers into a chain (19 in
# series on the full block, 2 ns at the slow corner). The loads are split
# into placement clusters, halved along the longer side, and each level of
# clusters gets a buffer at its centre before the repair sees the net.
proc scan_en_clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_en_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [scan_en_clusters [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set net [[$port_buffer findITerm Y] getNet]
set level 0
foreach {limit cell} {32 BUFx4_ASAP7_75t_R 10 BUFx8_ASAP7_75t_R 10 BUFx12_ASAP7_75t_R 10 BUFx12_ASAP7_75t_R} {
  set points {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
  }
  if {[llength $points] <= $limit} break
  incr level
  set index 0
  foreach cluster [scan_en_clusters $points $limit] {
    set pins [lmap point $cluster {lindex $point 2}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name scan_en_tree_${level}_$index -net_name scan_en_tree_${level}_$index
    incr index
  }
  utl::info FLW 931 "scan_en tree level $level: $index buffers of [llength $points] loads"
}
