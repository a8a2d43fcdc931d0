# writes a sizing fixture netlist: tclsh fixture.tcl spread|ones OUT.v
lassign $argv variant path
if {$variant ni {spread ones}} {
  puts stderr "unknown fixture $variant"
  exit 1
}
set out [open $path w]
set body {}
set flops {}

proc gate {master inst pins} {
  set connections {}
  foreach {pin net} $pins { lappend connections ".$pin\($net\)" }
  lappend ::body "  ${master}_ASAP7_75t_R $inst ([join $connections {, }]);"
}

proc flop {inst clock d} { lappend ::flops [list $inst $clock $d] }

proc qn {inst} { return ${inst}_qn }

# 16-input AND or OR tree over the QN of the sources, root net returned
proc tree {prefix op sources {root ""}} {
  set master [expr {$op eq "and" ? "AND4x1" : "OR4x1"}]
  set leaves {}
  for {set j 0} {$j < 4} {incr j} {
    set pins {}
    foreach pin {A B C D} source [lrange $sources [expr {4 * $j}] [expr {4 * $j + 3}]] {
      lappend pins $pin [qn $source]
    }
    gate $master ${prefix}_${op}$j [concat $pins [list Y ${prefix}_leaf$j]]
    lappend leaves ${prefix}_leaf$j
  }
  if {$root eq ""} { set root ${prefix}_n }
  gate $master ${prefix}_root [list A [lindex $leaves 0] B [lindex $leaves 1] C [lindex $leaves 2] D [lindex $leaves 3] Y $root]
  return $root
}

# The root of a tree gates the captures of 16 flops, each mixed with one
# source of the tree, so a control point on the root is worth 16 captures.
proc cluster {prefix op clock} {
  set sources {}
  for {set i 0} {$i < 16} {incr i} { lappend sources ${prefix}_t$i }
  set root [tree $prefix $op $sources]
  set master [expr {$op eq "and" ? "AND2x2" : "OR2x2"}]
  for {set i 0} {$i < 16} {incr i} {
    gate $master ${prefix}_gate$i [list A $root B [qn ${prefix}_t$i] Y ${prefix}_c${i}_d]
    flop ${prefix}_c$i $clock ${prefix}_c${i}_d
    flop ${prefix}_t$i $clock [qn ${prefix}_c$i]
  }
}

# 0-control clusters at the corners and 1-control ones at the left and right
# edges in the spread fixture; the other has 1-control clusters alone
foreach prefix {k0 k1 k2 k3} { cluster $prefix [expr {$variant eq "spread" ? "or" : "and"}] clk_a }
foreach prefix {k4 k5} { cluster $prefix and clk_a }

# wide trees seen only by their output ports, at the top and bottom edges
foreach index {0 1} {
  set prefix o$index
  set sources {}
  for {set i 0} {$i < 16} {incr i} {
    gate XOR2x1 ${prefix}_f${i}_mix [list A [qn ${prefix}_f[expr {($i + 1) % 16}]] B [qn ${prefix}_f[expr {($i + 5) % 16}]] Y ${prefix}_f${i}_d]
    flop ${prefix}_f$i clk_a ${prefix}_f${i}_d
    lappend sources ${prefix}_f$i
  }
  tree $prefix and $sources obs$index
}

# a ring on the second clock in the middle, so that a chain changes clock
for {set i 0} {$i < 16} {incr i} {
  gate XOR2x1 b_r${i}_mix [list A [qn b_r[expr {($i + 1) % 16}]] B [qn b_r[expr {($i + 3) % 16}]] Y b_r${i}_d]
  flop b_r$i clk_b b_r${i}_d
}

# four stock chains, one clock each, so that insert has to cross clocks itself
set on_a [lsearch -all -inline -index 1 $flops clk_a]
set third [expr {([llength $on_a] + 2) / 3}]
set chains [list [lrange $on_a 0 [expr {$third - 1}]] [lrange $on_a $third [expr {2 * $third - 1}]] \
  [lrange $on_a [expr {2 * $third}] end] [lsearch -all -inline -index 1 $flops clk_b]]
set renamed {}
foreach chain $chains index {0 1 2 3} {
  set previous "scan_in\[$index\]"
  foreach entry $chain {
    lassign $entry inst clock d
    set output [expr {$entry eq [lindex $chain end] ? "scan_out\[$index\]" : [qn $inst]}]
    lappend body "  SDFHx1_ASAP7_75t_R $inst (.CLK($clock), .D($d), .SE(scan_en), .SI($previous), .QN($output));"
    set previous $output
  }
  dict set renamed [qn [lindex $chain end 0]] "scan_out\[$index\]"
}

# the tail flops drive their scan_out ports, so their QN nets take the port names
set lines {}
foreach line $body {
  dict for {from to} $renamed { set line [regsub -all "\\(\\m$from\\M\\)" $line "($to)"] }
  lappend lines $line
}

set ports {clk_a clk_b scan_en test_mode scan_in scan_out obs0 obs1}
set nets {}
foreach line $lines {
  foreach {match net} [regexp -all -inline {\.\w+\(([^()]+)\)} $line] {
    if {[string match scan_* $net] || $net in $ports} continue
    dict set nets $net 1
  }
}
puts $out "module sizing ([join $ports {, }]);"
foreach port {clk_a clk_b scan_en test_mode} { puts $out "  input $port;" }
puts $out "  input \[3:0\] scan_in;"
puts $out "  output \[3:0\] scan_out;"
puts $out "  output obs0;"
puts $out "  output obs1;"
foreach net [lsort -dictionary [dict keys $nets]] { puts $out "  wire $net;" }
foreach line $lines { puts $out $line }
puts $out "endmodule"
close $out
