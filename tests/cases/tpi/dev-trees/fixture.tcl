# writes a block whose scan_en and test_mode are buffered into trees:
#   tclsh fixture.tcl room|full OUT.v
set name [lindex $argv 0]
set out [open [lindex $argv 1] w]
if {$name ni {room full}} {
  puts stderr "unknown fixture $name"
  exit 1
}

set body {}
set flops {}

proc emit {line} { lappend ::body $line }

proc gate {master inst pins} {
  set connections {}
  foreach {pin net} $pins { lappend connections ".$pin\($net\)" }
  emit "  ${master}_ASAP7_75t_R $inst ([join $connections {, }]);"
}

# a flop, the tree branch its SE hangs on and its clock
proc flop {inst d enable {clock clk_a}} { lappend ::flops [list $inst $d $enable $clock] }

proc qn {inst} { return ${inst}_qn }

proc range {prefix count} {
  set names {}
  for {set i 0} {$i < $count} {incr i} { lappend names $prefix$i }
  return $names
}

# 16-input AND or OR tree over the QN of the flops
proc tree {prefix op sources root} {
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
  gate $master ${prefix}_root [list A [lindex $leaves 0] B [lindex $leaves 1] C [lindex $leaves 2] D [lindex $leaves 3] Y $root]
}

# a tree whose root gates the captures of 16 flops, so that a control point
# on the root is worth 16 captures
proc cluster {prefix op enable} {
  set sources [range ${prefix}_t 16]
  tree $prefix $op $sources ${prefix}_n
  set master [expr {$op eq "and" ? "AND2x2" : "OR2x2"}]
  for {set i 0} {$i < 16} {incr i} {
    gate $master ${prefix}_gate$i [list A ${prefix}_n B [qn ${prefix}_t$i] Y ${prefix}_c${i}_d]
    flop ${prefix}_c$i ${prefix}_c${i}_d $enable
    flop ${prefix}_t$i [qn ${prefix}_c$i] $enable
  }
}

# scan_en tree: a root in the middle, a branch at each quadrant and an
# inverter pair for the middle of the die. In the room fixture the north-east
# branch is a hold buffer already over its limit; in the full one every
# driver is.
set weak [expr {$name eq "full" ? "HB1xp67" : "BUFx2"}]
gate $weak se_root {A scan_en Y se_trunk}
foreach j {0 1 2 3} {
  set master [expr {$j == 3 ? "HB1xp67" : ($name eq "full" ? $weak : "BUFx4")}]
  gate $master se_b$j [list A se_trunk Y se_q$j]
}
gate INVx1 se_i0 {A se_trunk Y se_n}
gate INVx1 se_i1 {A se_n Y se_p}

# 0-control clusters at the corners, 1-control ones at the left and right
# edges, each on the branch of its quadrant
foreach prefix {k0 k1 k2 k3} j {0 1 2 3} { cluster $prefix or se_q$j }
cluster k4 and se_q0
cluster k5 and se_q1

# wide trees seen only by their output ports, at the top and bottom edges,
# on a second clock so that the chains need lockup latches
set outputs {obs0 obs1}
foreach index {0 1} {
  set prefix o$index
  for {set i 0} {$i < 16} {incr i} {
    gate XOR2x1 ${prefix}_f${i}_mix [list A [qn ${prefix}_f[expr {($i + 1) % 16}]] B [qn ${prefix}_f[expr {($i + 5) % 16}]] Y ${prefix}_f${i}_d]
    flop ${prefix}_f$i ${prefix}_f${i}_d se_p clk_b
  }
  tree $prefix and [range ${prefix}_f 16] obs$index
}

# a ring through the masters of the trees, so that the timer checks their
# max_capacitance on a functional net
for {set i 0} {$i < 8} {incr i} {
  set master [expr {$i == 0 ? "HB1xp67" : "BUFx2"}]
  gate $master x${i}_ring [list A [qn x[expr {($i + 1) % 8}]] Y x${i}_d]
  flop x$i x${i}_d se_p
}
gate INVx1 x_inv [list A [qn x0] Y x_n]
lappend outputs xo
gate BUFx2 x_out {A x_n Y xo}

# test_mode tree: a root and one branch at each quadrant, each gating an
# output port. In the full fixture one hold buffer drives all four gates.
if {$name eq "full"} {
  gate HB1xp67 tm_root {A test_mode Y tm_trunk}
  foreach j {0 1 2 3} { set tm_net($j) tm_trunk }
} else {
  gate BUFx2 tm_root {A test_mode Y tm_trunk}
  foreach j {0 1 2 3} {
    gate BUFx2 tm_b$j [list A tm_trunk Y tm_q$j]
    set tm_net($j) tm_q$j
  }
}
foreach j {0 1 2 3} {
  lappend outputs tmo$j
  gate AND2x2 tm_use$j [list A $tm_net($j) B [qn k${j}_t0] Y tmo$j]
}

# two stock chains, half of the flops each
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
foreach chain $chains index {0 1} {
  set previous "scan_in\[$index\]"
  foreach entry $chain {
    lassign $entry inst d enable clock
    set output [expr {$entry eq [lindex $chain end] ? "scan_out\[$index\]" : [qn $inst]}]
    emit "  SDFHx1_ASAP7_75t_R $inst (.CLK($clock), .D($d), .SE($enable), .SI($previous), .QN($output));"
    set previous $output
  }
}

# the last flop of each chain drives its scan_out port, so its QN net is renamed
set renamed {}
foreach chain $chains index {0 1} {
  dict set renamed [qn [lindex $chain end 0]] "scan_out\[$index\]"
}
set lines {}
foreach line $body {
  dict for {from to} $renamed {
    set line [regsub -all "\\(\\m$from\\M\\)" $line "($to)"]
  }
  lappend lines $line
}

set nets {}
foreach line $lines {
  foreach {match net} [regexp -all -inline {\.\w+\(([^()]+)\)} $line] {
    if {[string match scan_* $net] || $net in [concat clk_a clk_b test_mode $outputs]} continue
    dict set nets $net 1
  }
}
set ports [concat clk_a clk_b scan_en test_mode scan_in scan_out $outputs]
puts $out "module $name ([join $ports {, }]);"
foreach port {clk_a clk_b scan_en test_mode} { puts $out "  input $port;" }
puts $out "  input \[1:0\] scan_in;"
puts $out "  output \[1:0\] scan_out;"
foreach port $outputs { puts $out "  output $port;" }
puts $out ""
foreach net [lsort -dictionary [dict keys $nets]] { puts $out "  wire $net;" }
puts $out ""
foreach line $lines { puts $out $line }
puts $out "endmodule"
close $out
