# writes the review fixture netlists: tclsh fixtures.tcl NAME OUT.v
set name [lindex $argv 0]
set out [open [lindex $argv 1] w]
set body {}
set wires {}

proc emit {line} { lappend ::body $line }

proc gate {master inst pins} {
  set connections {}
  foreach {pin net} $pins {
    lappend connections ".$pin\($net\)"
    if {![regexp {\[} $net] && $net ni {clk scan_en test_mode}} { dict set ::wires $net 1 }
  }
  emit "  $master $inst ([join $connections {, }]);"
}

# flops in one stock chain each, in list order
proc chains {lists} {
  set index 0
  foreach flops $lists {
    set previous "scan_in\[$index\]"
    foreach f $flops {
      lassign $f inst d
      set qn ${inst}_qn
      if {$f eq [lindex $flops end]} { set qn "scan_out\[$index\]" }
      gate SDFHx1_ASAP7_75t_R $inst [list CLK clk D $d SE scan_en SI $previous QN $qn]
      set previous $qn
    }
    incr index
  }
}

# 16-input AND as four AND4 leaves and an AND4 root
proc and16 {prefix inputs root} {
  set leaves {}
  for {set j 0} {$j < 4} {incr j} {
    set pins {}
    foreach pin {A B C D} net [lrange $inputs [expr {4 * $j}] [expr {4 * $j + 3}]] { lappend pins $pin $net }
    gate AND4x1_ASAP7_75t_R ${prefix}_and$j [concat $pins [list Y ${prefix}_leaf$j]]
    lappend leaves ${prefix}_leaf$j
  }
  gate AND4x1_ASAP7_75t_R ${prefix}_root [list A [lindex $leaves 0] B [lindex $leaves 1] C [lindex $leaves 2] D [lindex $leaves 3] Y $root]
}

# register words as rings, so every flop captures a neighbour
proc ring {prefix count} {
  set flops {}
  for {set i 0} {$i < $count} {incr i} {
    lappend flops [list $prefix$i ${prefix}[expr {($i + 1) % $count}]_qn]
  }
  return $flops
}

proc qns {prefix count} {
  set nets {}
  for {set i 0} {$i < $count} {incr i} { lappend nets ${prefix}${i}_qn }
  return $nets
}

switch $name {
  meet {
    # eq = m1 & m2, both 16-input ANDs of scan flops; m1 and m2 each also gate eight captures,
    # so a 1-control point on each is worth more than any other point
    and16 ma [qns a 16] m1
    and16 mb [qns b 16] m2
    gate AND2x2_ASAP7_75t_R eq_and [list A m1 B m2 Y eq]
    set pa {}
    set pb {}
    for {set k 0} {$k < 8} {incr k} {
      gate AND2x2_ASAP7_75t_R pa${k}_and [list A m1 B d${k}_qn Y pa${k}_d]
      gate AND2x2_ASAP7_75t_R pb${k}_and [list A m2 B d${k}_qn Y pb${k}_d]
      lappend pa [list pa$k pa${k}_d]
      lappend pb [list pb$k pb${k}_d]
    }
    # the spare flop ends the second chain, so every ring QN stays an internal net
    chains [list [concat [ring a 16] [ring d 8] $pa {{e eq}}] [concat [ring b 16] $pb {{spare b0_qn}}]]
  }
  cmp {
    # eq compares two 16-bit words, hit0 and hit1 split it by way and each gate eight captures
    set bits {}
    for {set i 0} {$i < 16} {incr i} {
      gate XNOR2xp5_ASAP7_75t_R bit$i [list A wa${i}_qn B wb${i}_qn Y same$i]
      lappend bits same$i
    }
    and16 cmp $bits eq
    gate INVx1_ASAP7_75t_R way_inv [list A way_qn Y way_n]
    gate AND3x1_ASAP7_75t_R hit0_and [list A eq B valid_qn C way_qn Y hit0]
    gate AND3x1_ASAP7_75t_R hit1_and [list A eq B valid_qn C way_n Y hit1]
    # hit1 feeds only hit1b, which adds a word bit already in its support, so the two nets have one
    # support and one fan-out and differ only where eq is 1
    gate AND2x2_ASAP7_75t_R hit1b_and [list A hit1 B wa0_qn Y hit1b]
    set r0 {}
    set r1 {}
    for {set k 0} {$k < 8} {incr k} {
      gate AND2x2_ASAP7_75t_R r0${k}_and [list A hit0 B e${k}_qn Y r0${k}_d]
      gate AND2x2_ASAP7_75t_R r1${k}_and [list A hit1b B e${k}_qn Y r1${k}_d]
      lappend r0 [list r0$k r0${k}_d]
      lappend r1 [list r1$k r1${k}_d]
    }
    chains [list [concat [ring wa 16] {{valid way_qn} {way valid_qn}} [ring e 8] $r0 {{h0 hit0}}] [concat [ring wb 16] $r1 {{h1 hit1b}}]]
  }
  default { error "unknown fixture $name" }
}

puts $out "module $name (clk, scan_en, test_mode, scan_in, scan_out);"
puts $out "  input clk;\n  input scan_en;\n  input test_mode;\n  input \[1:0\] scan_in;\n  output \[1:0\] scan_out;\n"
foreach net [lsort [dict keys $wires]] { puts $out "  wire $net;" }
puts $out ""
puts $out [join $body \n]
puts $out "endmodule"
close $out
