lassign $argv in out chains
set text [read [open $in]]
set flops {}
set body ""
set index 0
foreach line [split $text \n] {
  if {[regexp {^\s*(DFF([HL])QNx(\d)_ASAP7_75t_R)\s+(\S+)\s+\($} $line -> master edge drive name]} {
    lappend flops $name
    set line "  SDF${edge}x${drive}_ASAP7_75t_R $name ("
  }
  append body $line \n
}

# one chain after another through QN
set count [llength $flops]
set per [expr {($count + $chains - 1) / $chains}]
set si {}
for {set c 0} {$c < $chains} {incr c} {
  set previous "scan_in\[$c\]"
  for {set i [expr {$c * $per}]} {$i < min($count, ($c + 1) * $per)} {incr i} {
    set flop [lindex $flops $i]
    dict set si $flop $previous
    set previous "${flop}_qn_scan"
  }
  lappend tails $previous
}
set result ""
set current ""
foreach line [split $body \n] {
  if {[regexp {^\s*SDF[HL]x\d_ASAP7_75t_R\s+(\S+)\s+\($} $line -> current]} {
    append result $line \n
    append result "    .SE(scan_en),\n    .SI([dict get $si $current]),\n"
    continue
  }
  if {$current ne "" && [regexp {^\s*\.QN\((.*)\)(,?)$} $line -> net comma]} {
    set line "    .QN($net)$comma"
    if {$net eq ""} { set line "    .QN(${current}_qn_scan)$comma" }
    dict set qn $current $net
  }
  if {[regexp {^\s*\);} $line]} { set current "" }
  if {[regexp {^\s*assign scan_out = } $line]} { continue }
  append result $line \n
}

# scan nets are the QN nets themselves where connected
foreach flop $flops {
  if {[dict exists $qn $flop] && [dict get $qn $flop] ne ""} {
    set result [string map [list "${flop}_qn_scan" [dict get $qn $flop]] $result]
  } else {
    set result [string map [list "module tpidev(" "module tpidev(" ] $result]
    regsub {(\n\s*wire )} $result "\n  wire ${flop}_qn_scan;\\1" result
  }
}
set assigns ""
for {set c 0} {$c < $chains} {incr c} {
  set tail [lindex $tails $c]
  foreach flop $flops {
    if {$tail eq "${flop}_qn_scan" && [dict exists $qn $flop] && [dict get $qn $flop] ne ""} { set tail [dict get $qn $flop] }
  }
  append assigns "  BUFx2_ASAP7_75t_R scan_out_buf_$c (.A($tail), .Y(scan_out\[$c\]));\n"
}
regsub {\nendmodule} $result "\n$assigns\nendmodule" result
set f [open $out w]
puts -nonewline $f $result
close $f
