lassign $argv in out chains
set channel [open $in]
set lines [split [read $channel] \n]
close $channel

# flops in netlist order and the net on each QN
set flops {}
set current ""
foreach line $lines {
  if {[regexp {^\s*DFF[HL]QNx\d_ASAP7_75t_R\s+(\S+)\s+\($} $line -> current]} {
    lappend flops $current
    continue
  }
  if {$current ne "" && [regexp {^\s*\.QN\((.*)\),?$} $line -> net]} {
    dict set qn $current [expr {$net eq "" ? "${current}_qn_scan" : $net}]
  }
  if {[regexp {^\s*\);} $line]} { set current "" }
}

# chains one after another through QN
set count [llength $flops]
set per [expr {($count + $chains - 1) / $chains}]
set si {}
set tails {}
set extra {}
for {set c 0} {$c < $chains} {incr c} {
  set previous "scan_in\[$c\]"
  for {set i [expr {$c * $per}]} {$i < min($count, ($c + 1) * $per)} {incr i} {
    set flop [lindex $flops $i]
    dict set si $flop $previous
    set previous [dict get $qn $flop]
    if {[string match *_qn_scan $previous]} { lappend extra $previous }
  }
  lappend tails $previous
}

set result {}
set current ""
foreach line $lines {
  if {[regexp {^\s*assign scan_out = } $line]} { continue }
  if {[regexp {^(\s*)DFF([HL])QNx(\d)_ASAP7_75t_R\s+(\S+)\s+\($} $line -> space edge drive current]} {
    lappend result "${space}SDF${edge}x${drive}_ASAP7_75t_R $current (" "    .SE(scan_en)," "    .SI([dict get $si $current]),"
    continue
  }
  if {$current ne "" && [regexp {^(\s*)\.QN\(\)(,?)$} $line -> space comma]} {
    set line "$space.QN([dict get $qn $current])$comma"
  }
  if {[regexp {^\s*\);} $line]} { set current "" }
  if {[regexp {^endmodule} $line]} {
    for {set c 0} {$c < $chains} {incr c} {
      lappend result "  BUFx2_ASAP7_75t_R scan_out_buf_$c (.A([lindex $tails $c]), .Y(scan_out\[$c\]));"
    }
  }
  lappend result $line
  if {[regexp {^\s*wire } $line] && [llength $extra]} {
    foreach net $extra { lappend result "  wire $net;" }
    set extra {}
  }
}
set channel [open $out w]
puts -nonewline $channel [join $result \n]
close $channel
