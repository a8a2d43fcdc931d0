# tclsh flush.tcl -settings S -netlist V -name NAME -work DIR
# gate-level flush of every chain in Icarus with the other clocks skewed a quarter period
# late, then the scan clock skewed late, so a missing or wrong lockup latch shows as a race.
source [file join [file dirname [info script]] lib.tcl]

set options $argv
proc option {name args} {
  if {[dict exists $::options -$name]} { return [dict get $::options -$name] }
  if {[llength $args]} { return [lindex $args 0] }
  return -code error "option -$name missing"
}


proc fail {message} {
  puts "FAIL flush_$::name: $message"
  exit 1
}

set name [option name]
set work [option work]
file mkdir $work
set s [tpitest::read_settings [option settings]]
set top [dict get $s design]
set count [dict get $s chains]
set scan_clock [dict get $s scan_clock]
set scan_in [expr {[dict exists $s scan_in] ? [dict get $s scan_in] : "scan_in"}]
set scan_out [expr {[dict exists $s scan_out] ? [dict get $s scan_out] : "scan_out"}]
set scan_enable [expr {[dict exists $s scan_enable] ? [dict get $s scan_enable] : "scan_en"}]
set test_mode [expr {[dict exists $s test_mode] ? [dict get $s test_mode] : "test_mode"}]

if {[catch {
  set netlist [tpitest::read_netlist [option netlist] $top $work flush]
  lassign [tpitest::trace_all $netlist $count $scan_in $scan_out] chains errors
} message]} { fail $message }
set errors [concat [tpitest::driver_conflicts $netlist] $errors]
if {[llength $errors]} { fail [join $errors {; }] }

# scan_in is launched at a falling edge of the scan clock and scan_out sampled at a rising
# one, so a chain of n flops delivers each bit n + 1 rising edges after its launch
set latency {}
set structural {}
set parity {}
set pairs {}
foreach elements $chains {
  set time 1
  set previous ""
  set flops 0
  foreach e $elements {
    if {[dict get $e kind] eq "latch"} continue
    incr flops
    set odd [expr {[dict get $e edge] eq "fall"}]
    incr time
    if {($time % 2) != $odd} { incr time }
    if {$previous ne "" && [dict get $previous clock] ne [dict get $e clock]} {
      dict set pairs "[dict get $previous edge]/[dict get $e edge]" 1
    }
    set previous $e
  }
  incr time
  if {$time % 2} { incr time }
  set stages [expr {$flops + 1}]
  if {$time / 2 != $stages} { lappend structural "chain [llength $latency] shifts $flops flops in [expr {$time / 2 - 1}] cycles" }
  lappend latency $stages
  lappend parity [expr {$flops % 2}]
}

# cell models: combinational ones from the Liberty functions, sequential ones here
lassign [tpitest::liberty_files [option netlist]] comb seq
set script ""
foreach lib $comb { append script "read_liberty -ignore_miss_func $lib\n" }
foreach lib $seq { append script "read_liberty -lib $lib\n" }
append script "read_verilog [tpitest::logical_netlist [option netlist] $work flush]\nhierarchy -check -top $top\nwrite_verilog -noattr $work/design.v\n"
if {[catch {tpitest::yosys $script $work/models.log} message]} { fail $message }

set models {}
set masters {}
dict for {inst cell} [dict get $netlist cells] { dict set masters [dict get $cell type] 1 }
foreach master [dict keys $masters] {
  switch -glob -- $master {
    SDFH* { lappend models "module $master (input CLK, D, SE, SI, output reg QN);\n  always @(posedge CLK) QN <= #10 ~(SE ? SI : D);\nendmodule" }
    SDFL* { lappend models "module $master (input CLK, D, SE, SI, output reg QN);\n  always @(negedge CLK) QN <= #10 ~(SE ? SI : D);\nendmodule" }
    DFFH* { lappend models "module $master (input CLK, D, output reg QN);\n  always @(posedge CLK) QN <= #10 ~D;\nendmodule" }
    DFFL* { lappend models "module $master (input CLK, D, output reg QN);\n  always @(negedge CLK) QN <= #10 ~D;\nendmodule" }
    DHL* { lappend models "module $master (input CLK, D, output reg Q);\n  always @(CLK or D) if (CLK) Q <= #10 D;\nendmodule" }
    DLL* { lappend models "module $master (input CLK, D, output reg Q);\n  always @(CLK or D) if (!CLK) Q <= #10 D;\nendmodule" }
    fakeram7_256x32 { lappend models "module $master (input clk, we_in, ce_in, input \[7:0\] addr_in, input \[31:0\] wd_in, output \[31:0\] rd_out);\n  assign rd_out = 32'bx;\nendmodule" }
    ICG* { lappend models "module $master (input CLK, ENA, SE, output GCLK);\n  reg open;\n  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;\nendmodule" }
  }
}
tpitest::spit $work/sequential.v [join $models \n]\n

# testbench
set clocks {}
dict for {port info} [dict get $netlist ports] {
  if {[lindex $info 0] eq "input" && $port ni [list $scan_in $scan_enable $test_mode]} {
    set bit [lindex $info 1 0]
    set is_clock 0
    foreach load [tpitest::loads $netlist $bit] {
      lassign $load inst pin
      if {$pin eq "CLK"} { set is_clock 1 }
      if {$inst ne "port" && [lindex [tpitest::master_class [dict get $netlist cells $inst type]] 0] in {buf inv}} { set is_clock 1 }
    }
    if {$is_clock} { lappend clocks $port }
  }
}
if {$scan_clock ni $clocks} { fail "scan clock $scan_clock is not a clock port of the netlist" }
set length [expr {[tcl::mathfunc::max {*}$latency] + 96}]

set tb "`timescale 1ps/1ps\nmodule flush_tb;\n  localparam P = 1000;\n  reg base = 0;\n  integer late_scan;\n"
append tb "  reg \[[expr {$count - 1}]:0\] si = 0;\n  wire \[[expr {$count - 1}]:0\] so;\n"
foreach clock $clocks { append tb "  reg $clock = 0;\n" }
append tb "  always #(P / 2) base = ~base;\n"
foreach clock $clocks {
  if {$clock eq $scan_clock} {
    append tb "  always @(base) $clock <= #(late_scan ? P / 4 : 0) base;\n"
  } else {
    append tb "  always @(base) $clock <= #(late_scan ? 0 : P / 4) base;\n"
  }
}
set connections {}
foreach clock $clocks { lappend connections ".$clock\($clock\)" }
lappend connections ".$scan_enable\(1'b1\)" ".$test_mode\(1'b1\)" ".$scan_in\(si\)" ".$scan_out\(so\)"
dict for {port info} [dict get $netlist ports] {
  if {[lindex $info 0] eq "input" && $port ni [concat $clocks [list $scan_in $scan_enable $test_mode]]} {
    lappend connections ".[expr {[regexp {^[A-Za-z_]\w*$} $port] ? $port : "\\$port "}]\(1'b0\)"
  }
}
append tb "  $top dut ([join $connections {, }]);\n"
append tb "  reg stream \[0:$count-1\]\[0:$length-1\];\n  integer cycle, chain, errors \[0:$count-1\];\n"
append tb "  integer latency \[0:$count-1\];\n  integer parity \[0:$count-1\];\n  integer seed = 7;\n"
append tb "  initial begin\n    if (!\$value\$plusargs(\"late_scan=%d\", late_scan)) late_scan = 0;\n"
for {set i 0} {$i < $count} {incr i} {
  append tb "    latency\[$i\] = [lindex $latency $i]; parity\[$i\] = [lindex $parity $i]; errors\[$i\] = 0;\n"
}
append tb "    for (chain = 0; chain < $count; chain = chain + 1)\n      for (cycle = 0; cycle < $length; cycle = cycle + 1)\n        stream\[chain\]\[cycle\] = \$random(seed);\n"
append tb "    cycle = 0;\n  end\n"
append tb "  always @(posedge $scan_clock) begin\n"
append tb "    for (chain = 0; chain < $count; chain = chain + 1)\n"
append tb "      if (cycle >= latency\[chain\] && so\[chain\] !== (stream\[chain\]\[cycle - latency\[chain\]\] ^ parity\[chain\])) errors\[chain\] = errors\[chain\] + 1;\n"
append tb "    if (cycle == $length - 1) begin\n"
append tb "      for (chain = 0; chain < $count; chain = chain + 1) \$display(\"FLUSH chain %0d errors %0d\", chain, errors\[chain\]);\n"
append tb "      \$finish;\n    end\n"
append tb "    cycle = cycle + 1;\n  end\n"
append tb "  always @(negedge $scan_clock)\n"
append tb "    for (chain = 0; chain < $count; chain = chain + 1) si\[chain\] <= #20 stream\[chain\]\[cycle - 1\];\n"
append tb "endmodule\n"
tpitest::spit $work/flush_tb.v $tb

if {[catch {exec iverilog -g2005 -o $work/flush.vvp $work/flush_tb.v $work/design.v $work/sequential.v 2>@1} message]} {
  fail "iverilog: [lindex [split $message \n] 0]"
}
set problems $structural
foreach late {0 1} {
  set label [expr {$late ? "scan clock late" : "other clocks late"}]
  if {[catch {exec vvp -n $work/flush.vvp +late_scan=$late} output]} { fail "vvp: [lindex [split $output \n] 0]" }
  set seen 0
  foreach line [split $output \n] {
    if {[regexp {^FLUSH chain (\d+) errors (\d+)} $line -> chain errors]} {
      incr seen
      if {$errors} { lappend problems "chain $chain, $label: $errors of [expr {$length - [lindex $latency $chain]}] bits wrong" }
    }
  }
  if {$seen != $count} { lappend problems "$label: $seen of $count chains reported" }
}
if {[llength $problems]} {
  puts "FAIL flush_$name: [join $problems {; }]"
  exit 1
}
tpitest::spit $work/pairs [join [lsort [dict keys $pairs]] \n]\n
puts "PASS flush_$name"
puts "# $name: clock crossings launch/receive [lsort [dict keys $pairs]], latencies $latency"
