# writes the netlist of the trees block: tclsh block.tcl OUT.v
set out [open [lindex $argv 0] w]

set body {}
set flops {}

proc gate {master inst pins} {
  set connections {}
  foreach {pin net} $pins { lappend connections ".$pin\($net\)" }
  lappend ::body "  ${master}_ASAP7_75t_R $inst ([join $connections {, }]);"
}

proc flop {inst clock d} { lappend ::flops [list $inst $clock $d] }

proc qn {inst} { return ${inst}_qn }

# a 16-input AND or OR tree whose root gates the captures of 16 flops, each
# mixed with a flop of the tree, so that a control point on the root pays
proc cluster {prefix clock op} {
  set master [expr {$op eq "and" ? "AND4x1" : "OR4x1"}]
  set leaves {}
  for {set j 0} {$j < 4} {incr j} {
    set pins {}
    foreach pin {A B C D} k {0 1 2 3} { lappend pins $pin [qn ${prefix}_t[expr {4 * $j + $k}]] }
    gate $master ${prefix}_${op}$j [concat $pins [list Y ${prefix}_leaf$j]]
    lappend leaves ${prefix}_leaf$j
  }
  gate $master ${prefix}_root [list A [lindex $leaves 0] B [lindex $leaves 1] C [lindex $leaves 2] \
    D [lindex $leaves 3] Y ${prefix}_n]
  set mix [expr {$op eq "and" ? "AND2x2" : "OR2x2"}]
  for {set i 0} {$i < 16} {incr i} {
    gate $mix ${prefix}_gate$i [list A ${prefix}_n B [qn ${prefix}_t$i] Y ${prefix}_c${i}_d]
    flop ${prefix}_c$i $clock ${prefix}_c${i}_d
    flop ${prefix}_t$i $clock [qn ${prefix}_c$i]
  }

  # registers held in test mode, half by test_mode and half by its complement
  for {set i 0} {$i < 8} {incr i} {
    gate OR2x2 ${prefix}_hold$i [list A test_mode B [qn ${prefix}_t$i] Y ${prefix}_h${i}_d]
    flop ${prefix}_h$i $clock ${prefix}_h${i}_d
    gate AND2x2 ${prefix}_mask$i [list A test_mode_n B [qn ${prefix}_c$i] Y ${prefix}_m${i}_d]
    flop ${prefix}_m$i $clock ${prefix}_m${i}_d
  }
}

gate INVx2 x_test_mode_inv {A test_mode Y test_mode_n}
cluster k0 clk_a or
cluster k1 clk_a and
cluster k2 clk_b and
cluster k3 clk_b or

# an inverter of the same master as the complement's, on functional logic
gate INVx2 k0_ring [list A [qn k0_t15] Y k0_r_d]
flop k0_r clk_a k0_r_d

# two stock chains, half of the flops each, the last flop on its scan_out port
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
set renamed {}
foreach chain $chains index {0 1} {
  set previous "scan_in\[$index\]"
  foreach entry $chain {
    lassign $entry inst clock d
    set output [expr {$entry eq [lindex $chain end] ? "scan_out\[$index\]" : [qn $inst]}]
    lappend body "  SDFHx1_ASAP7_75t_R $inst (.CLK($clock), .D($d), .SE(scan_en), .SI($previous), .QN($output));"
    set previous $output
  }
  dict set renamed [qn [lindex $chain end 0]] "scan_out\[$index\]"
}
set lines {}
foreach line $body {
  dict for {from to} $renamed { set line [regsub -all "\\(\\m$from\\M\\)" $line "($to)"] }
  lappend lines $line
}

set ports {clk_a clk_b scan_en test_mode}
set nets {}
foreach line $lines {
  foreach {match net} [regexp -all -inline {\.\w+\(([^()]+)\)} $line] {
    if {[string match scan_* $net] || $net in $ports} continue
    dict set nets $net 1
  }
}
puts $out "module trees ([join [concat $ports scan_in scan_out] {, }]);"
foreach port $ports { puts $out "  input $port;" }
puts $out "  input \[1:0\] scan_in;"
puts $out "  output \[1:0\] scan_out;"
puts $out ""
foreach net [lsort -dictionary [dict keys $nets]] { puts $out "  wire $net;" }
puts $out ""
foreach line $lines { puts $out $line }
puts $out "endmodule"
close $out
