# writes the larger fixture netlists: tclsh fixtures.tcl NAME OUT.v
set name [lindex $argv 0]
set out [open [lindex $argv 1] w]

proc flop {kind inst clock d si qn} {
  set master [expr {$kind eq "fall" ? "SDFLx1_ASAP7_75t_R" : "SDFHx1_ASAP7_75t_R"}]
  emit "  $master $inst (.CLK($clock), .D($d), .SE(scan_en), .SI($si), .QN($qn));"
}

proc gate {master inst pins} {
  set connections {}
  foreach {pin net} $pins { lappend connections ".$pin\($net\)" }
  emit "  $master $inst ([join $connections {, }]);"
}

proc emit {line} { lappend ::body $line }

# stitches flops in list order into one stock chain
proc chain {index flops} {
  set previous "scan_in\[$index\]"
  set last [lindex $flops end]
  foreach f $flops {
    dict set ::si $f $previous
    set previous [qn $f]
  }
  dict set ::qn $last "scan_out\[$index\]"
}

proc qn {f} {
  if {[dict exists $::qn $f]} { return [dict get $::qn $f] }
  return ${f}_qn
}

# 16-input AND or OR tree, root net returned
proc tree {prefix op sources} {
  set master [expr {$op eq "and" ? "AND4x1_ASAP7_75t_R" : "OR4x1_ASAP7_75t_R"}]
  set leaves {}
  for {set j 0} {$j < 4} {incr j} {
    set pins {}
    foreach pin {A B C D} source [lrange $sources [expr {4 * $j}] [expr {4 * $j + 3}]] {
      lappend pins $pin [qn $source]
    }
    gate $master ${prefix}_${op}$j [concat $pins [list Y ${prefix}_leaf$j]]
    lappend leaves ${prefix}_leaf$j
  }
  gate $master ${prefix}_root [list A [lindex $leaves 0] B [lindex $leaves 1] C [lindex $leaves 2] D [lindex $leaves 3] Y ${prefix}_n]
  return ${prefix}_n
}

proc range {prefix count} {
  set names {}
  for {set i 0} {$i < $count} {incr i} { lappend names $prefix$i }
  return $names
}

set body {}
set inputs {}
set si {}
set qn {}
set flops {}

switch $name {
  kinds {
    # one site for each control-point kind, every site gating 16 captures
    set clocks {clk}
    set chains 2
    set x [range x 16]
    set order(0) $x
    set order(1) {}
    foreach f $x { lappend flops [list $f rise clk] }
    foreach k {1 2 3 4 5 6} {
      set t [range t${k}_ 16]
      set c [range c${k}_ 16]
      lappend order(0) {*}$t
      lappend order(1) {*}$c
      foreach f [concat $t $c] { lappend flops [list $f rise clk] }
    }
    chain 0 $order(0)
    chain 1 $order(1)
    for {set i 0} {$i < 16} {incr i} {
      gate BUFx2_ASAP7_75t_R x${i}_ring [list A [qn x[expr {($i + 1) % 16}]] Y x${i}_d]
    }
    foreach {k op site gating} {
      1 or  INVx1_ASAP7_75t_R AND2x2_ASAP7_75t_R
      2 and INVx1_ASAP7_75t_R OR2x2_ASAP7_75t_R
      3 or  BUFx2_ASAP7_75t_R OR2x2_ASAP7_75t_R
      4 and BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R
      5 and {} AND2x2_ASAP7_75t_R
      6 or  {} OR2x2_ASAP7_75t_R
    } {
      set root [tree k$k $op [range t${k}_ 16]]
      if {$site ne ""} {
        gate $site k${k}_site [list A $root Y k${k}_s]
        set root k${k}_s
      }
      for {set i 0} {$i < 16} {incr i} {
        gate $gating k${k}_gate$i [list A $root B [qn x$i] Y c${k}_${i}_d]
      }
    }
    foreach f $flops {
      lassign $f inst edge clock
      set d ${inst}_d
      if {[string match t* $inst]} { set d [qn c[string range $inst 1 end]] }
      flop $edge $inst $clock $d [dict get $si $inst] [qn $inst]
    }
  }

  twoclk {
    # rising and falling registers on two clocks, ten of each
    set clocks {clk_a clk_b}
    set chains 3
    set groups {ar {rise clk_a} af {fall clk_a} br {rise clk_b} bf {fall clk_b}}
    foreach {g spec} $groups {
      foreach f [range $g 10] { lappend flops [concat $f $spec] }
    }
    chain 0 [concat [range af 10] [lrange [range bf 10] 0 3]]
    chain 1 [concat [lrange [range bf 10] 4 end] [lrange [range ar 10] 0 7]]
    chain 2 [concat [lrange [range ar 10] 8 9] [range br 10]]
    foreach {g spec} $groups {
      for {set i 0} {$i < 10} {incr i} {
        gate XOR2x1_ASAP7_75t_R $g${i}_mix [list A [qn $g[expr {($i + 1) % 10}]] B [qn $g[expr {($i + 3) % 10}]] Y $g${i}_d]
      }
    }
    foreach f $flops {
      lassign $f inst edge clock
      flop $edge $inst $clock ${inst}_d [dict get $si $inst] [qn $inst]
    }
  }

  edges {
    # falling clk_a registers ahead of rising clk_b ones, so one chain crosses from a falling
    # edge to a rising edge of the other clock and the other starts on a rising clk_b head
    set clocks {clk_a clk_b}
    set chains 2
    set groups {af {fall clk_a 3} br {rise clk_b 6}}
    foreach {g spec} $groups {
      lassign $spec edge clock count
      foreach f [range $g $count] { lappend flops [list $f $edge $clock] }
    }
    chain 0 [range af 3]
    chain 1 [range br 6]
    foreach {g spec} $groups {
      set count [lindex $spec 2]
      for {set i 0} {$i < $count} {incr i} {
        gate XOR2x1_ASAP7_75t_R $g${i}_mix [list A [qn $g[expr {($i + 1) % $count}]] B [qn $g[expr {($i + 2) % $count}]] Y $g${i}_d]
      }
    }
    foreach f $flops {
      lassign $f inst edge clock
      flop $edge $inst $clock ${inst}_d [dict get $si $inst] [qn $inst]
    }
  }

  macro {
    # an SRAM whose read data is gated to zero in test mode, and a wide AND that only the
    # SRAM's chip enable observes
    set clocks {clk}
    set chains 2
    set a_flops [concat [range a 8] [range w 4] we]
    set q_flops [range q 8]
    foreach f [concat $a_flops $q_flops] { lappend flops [list $f rise clk] }
    chain 0 $a_flops
    chain 1 $q_flops
    for {set i 0} {$i < 8} {incr i} {
      gate XOR2x1_ASAP7_75t_R a${i}_mix [list A [qn a[expr {($i + 1) % 8}]] B [qn q$i] Y a${i}_d]
      gate BUFx2_ASAP7_75t_R addr_buf$i [list A [qn a$i] Y addr\[$i\]]
      gate AND2x2_ASAP7_75t_R read_gate$i [list A rd\[$i\] B test_mode_n Y q${i}_d]
    }
    for {set i 0} {$i < 4} {incr i} {
      gate XOR2x1_ASAP7_75t_R w${i}_mix [list A [qn w[expr {($i + 1) % 4}]] B [qn q[expr {$i + 4}]] Y w${i}_d]
    }
    for {set j 0} {$j < 32} {incr j} {
      gate BUFx2_ASAP7_75t_R wd_buf$j [list A [qn w[expr {$j % 4}]] Y wd\[$j\]]
    }
    gate XNOR2x1_ASAP7_75t_R we_mix [list A [qn a0] B [qn w0] Y we_d]
    gate INVx1_ASAP7_75t_R test_mode_inv [list A test_mode Y test_mode_n]
    gate AND4x1_ASAP7_75t_R enable_and0 [list A [qn a0] B [qn a1] C [qn a2] D [qn a3] Y enable0]
    gate AND4x1_ASAP7_75t_R enable_and1 [list A [qn a4] B [qn a5] C [qn a6] D [qn a7] Y enable1]
    gate AND2x2_ASAP7_75t_R enable_and [list A enable0 B enable1 Y chip_enable]
    gate fakeram7_256x32 ram [list clk clk rd_out rd we_in [qn we] ce_in chip_enable addr_in addr wd_in wd]
    foreach f $flops {
      lassign $f inst edge clock
      flop $edge $inst $clock ${inst}_d [dict get $si $inst] [qn $inst]
    }
    set buses {rd 32 addr 8 wd 32}
  }

  syncdt {
    # a dont_touch net, a two-stage synchroniser and a lone crossing register beside an ordinary wide AND
    set clocks {clk_a clk_b}
    set chains 2
    set a_flops [concat src mode [range x 16] [range d 16] [range cd 16] [range f 16] [range cf 16]]
    set b_flops [concat sync1 sync2 mode_b [range r 16] [range m 16] [range b 4]]
    foreach f $a_flops { lappend flops [list $f rise clk_a] }
    foreach f $b_flops { lappend flops [list $f rise clk_b] }
    dict set qn src sync_cross
    dict set qn sync1 sync_mid
    chain 0 $a_flops
    chain 1 $b_flops
    for {set i 0} {$i < 16} {incr i} {
      gate BUFx2_ASAP7_75t_R x${i}_ring [list A [qn x[expr {($i + 1) % 16}]] Y x${i}_d]
      gate BUFx2_ASAP7_75t_R d${i}_ring [list A [qn cd$i] Y d${i}_d]
      gate BUFx2_ASAP7_75t_R f${i}_ring [list A [qn cf$i] Y f${i}_d]
    }
    set dt [tree dt and [range d 16]]
    set free [tree free and [range f 16]]
    for {set i 0} {$i < 16} {incr i} {
      gate AND2x2_ASAP7_75t_R cd${i}_gate [list A $dt B [qn x$i] Y cd${i}_d]
      gate AND2x2_ASAP7_75t_R cf${i}_gate [list A $free B [qn x$i] Y cf${i}_d]
    }
    gate XOR2x1_ASAP7_75t_R src_mix [list A [qn x0] B [qn x1] Y src_d]
    for {set i 0} {$i < 4} {incr i} {
      gate XOR2x1_ASAP7_75t_R b${i}_mix [list A [qn sync2] B [qn b[expr {($i + 1) % 4}]] Y b${i}_d]
    }

    # The clear port clears the second stage and a ring of 16 clk_b flops. It is held at 0 in
    # logic BIST, which leaves the clear nets constant and makes them strong control sites.
    lappend inputs clear
    gate BUFx2_ASAP7_75t_R clear_buf [list A clear Y clear_in]
    gate INVx1_ASAP7_75t_R clear_inv [list A clear_in Y clear_n]
    gate AND2x2_ASAP7_75t_R sync_clear [list A clear_n B sync_mid Y sync2_d]
    for {set i 0} {$i < 16} {incr i} {
      gate AND2x2_ASAP7_75t_R r${i}_clear [list A clear_n B [qn r[expr {($i + 1) % 16}]] Y r${i}_d]
    }

    # A mode bit crosses into clk_b through the single flop mode_b and fans out to a ring of 16.
    # With no second stage that logic is not a synchroniser. The enable port is held at 0 like
    # clear, which blocks the mode bit and makes enable_in a strong control site.
    lappend inputs enable
    gate XOR2x1_ASAP7_75t_R mode_mix [list A [qn x2] B [qn x3] Y mode_d]
    gate BUFx2_ASAP7_75t_R enable_buf [list A enable Y enable_in]
    for {set i 0} {$i < 16} {incr i} {
      gate AND2x2_ASAP7_75t_R m${i}_enable [list A enable_in B [qn mode_b] Y m${i}_mode]
      gate XOR2x1_ASAP7_75t_R m${i}_mix [list A m${i}_mode B [qn m[expr {($i + 1) % 16}]] Y m${i}_d]
    }

    foreach f $flops {
      lassign $f inst edge clock
      switch $inst {
        sync1 { set d sync_cross }
        mode_b { set d [qn mode] }
        default { set d ${inst}_d }
      }
      flop $edge $inst $clock $d [dict get $si $inst] [qn $inst]
    }
  }

  default {
    puts stderr "unknown fixture $name"
    exit 1
  }
}

# header and declarations
if {![info exists buses]} { set buses {} }
set nets {}
foreach line $body {
  foreach {match net} [regexp -all -inline {\.\w+\(([^()]+)\)} $line] {
    if {[regexp {^(\w+)\[\d+\]$} $net -> base] && [dict exists $buses $base]} continue
    if {[dict exists $buses $net] || [string match scan_* $net] || $net in [concat $clocks test_mode $inputs]} continue
    dict set nets $net 1
  }
}
puts $out "module $name ([join [concat $clocks $inputs] {, }], scan_en, test_mode, scan_in, scan_out);"
foreach clock $clocks { puts $out "  input $clock;" }
foreach input $inputs { puts $out "  input $input;" }
puts $out "  input scan_en;"
puts $out "  input test_mode;"
puts $out "  input \[[expr {$chains - 1}]:0\] scan_in;"
puts $out "  output \[[expr {$chains - 1}]:0\] scan_out;"
puts $out ""
foreach net [lsort -dictionary [dict keys $nets]] { puts $out "  wire $net;" }
dict for {bus width} $buses { puts $out "  wire \[[expr {$width - 1}]:0\] $bus;" }
puts $out ""
foreach line $body { puts $out $line }
puts $out "endmodule"
close $out
