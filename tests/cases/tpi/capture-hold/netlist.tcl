# writes the two-clock test block: tclsh netlist.tcl OUT.v
set out [open [lindex $argv 0] w]
set body {}

proc emit {line} { lappend ::body $line }

proc gate {master inst args} {
  set connections [lmap {pin net} $args { format ".%s(%s)" $pin $net }]
  emit "  ${master}_ASAP7_75t_R $inst ([join $connections {, }]);"
}

proc flop {inst clock d si qn} {
  gate SDFHx1 $inst CLK $clock D $d SE scan_en SI $si QN $qn
}

# buffer chain that stands for a late branch of a built clock tree
proc branch {prefix source depth} {
  set net $source
  for {set i 0} {$i < $depth} {incr i} {
    gate BUFx2 ${prefix}_$i A $net Y ${prefix}_n$i
    set net ${prefix}_n$i
  }
  return $net
}

# flops in a ring, each taking the XOR of the next two
proc ring {prefix count clock si} {
  for {set i 0} {$i < $count} {incr i} {
    set a ${prefix}[expr {($i + 1) % $count}]_qn
    set b ${prefix}[expr {($i + 2) % $count}]_qn
    gate XOR2x1 ${prefix}${i}_mix A $a B $b Y ${prefix}${i}_d
    flop ${prefix}$i $clock ${prefix}${i}_d $si ${prefix}${i}_qn
    set si ${prefix}${i}_qn
  }
  return $si
}

# AND of the outputs of 16 flops, 1 in one capture in 65536
proc and16 {prefix name} {
  for {set j 0} {$j < 4} {incr j} {
    set pins {}
    foreach pin {A B C D} k {0 1 2 3} { lappend pins $pin ${prefix}[expr {4 * $j + $k}]_qn }
    gate AND4x1 ${prefix}_quarter${j}_and {*}$pins Y ${prefix}_quarter$j
  }
  gate AND2x2 ${prefix}_low_and A ${prefix}_quarter0 B ${prefix}_quarter1 Y ${prefix}_low_half
  gate AND2x2 ${prefix}_high_and A ${prefix}_quarter2 B ${prefix}_quarter3 Y ${prefix}_high_half
  gate AND2x2 ${name}_and A ${prefix}_low_half B ${prefix}_high_half Y $name
  return $name
}

# clk_a: a gated bank whose enable is rarely 1
# Seven buffers leave a TP-FF on the clock port about 25 ps short of hold
# at the enable at both corners once clocks are propagated, which one delay
# cell can mend.
set a_late [branch a_branch clk_a 7]
set last [ring e 16 $a_late {scan_in[0]}]
and16 e enable
gate ICGx1 cg CLK $a_late ENA enable SE scan_en GCLK gclk
set si $last
for {set i 0} {$i < 8} {incr i} {
  gate XOR2x1 g${i}_mix A g[expr {($i + 1) % 8}]_qn B e[expr {2 * $i}]_qn Y g${i}_d
  flop g$i gclk g${i}_d $si g${i}_qn
  set si g${i}_qn
}
gate BUFx2 scan_out0_drv A $si Y {scan_out[0]}

# clk_b: a parity tree that only an output port sees, and a bank on a late branch
# The seventh buffer's net leaves a tap into a TP-FF hung there about 20 ps
# short at both corners, and the twelfth more than the largest delay cell.
set b_late [branch b_branch clk_b 12]
set last [ring f 8 clk_b {scan_in[1]}]
set level {}
for {set i 0} {$i < 8} {incr i} { lappend level f${i}_qn }
set n 0
while {[llength $level] > 1} {
  set next {}
  foreach {a b} $level {
    gate XOR2x1 parity$n A $a B $b Y parity${n}_y
    lappend next parity${n}_y
    incr n
  }
  set level $next
}
gate BUFx2 obs_out_drv A [lindex $level 0] Y obs_out
set last [ring h 4 $b_late $last]
gate BUFx2 scan_out1_drv A $last Y {scan_out[1]}

puts $out "module ownhold (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, obs_out);"
puts $out "  input clk_a;\n  input clk_b;\n  input scan_en;\n  input test_mode;"
puts $out "  input \[1:0\] scan_in;\n  output \[1:0\] scan_out;\n  output obs_out;"
set nets {}
foreach line $body {
  foreach net [regexp -all -inline {\(([A-Za-z_][A-Za-z0-9_]*)\)} $line] {
    if {[string index $net 0] eq "("} { continue }
    if {$net in {clk_a clk_b scan_en test_mode obs_out}} { continue }
    dict set nets $net 1
  }
}
foreach net [dict keys $nets] { puts $out "  wire $net;" }
foreach line $body { puts $out $line }
puts $out "endmodule"
close $out
