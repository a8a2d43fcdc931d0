package require json

namespace eval tpitest {
  variable comb_groups {SIMPLE INVBUF AO OA}
}

proc tpitest::platform {} {
  if {[info exists ::env(PLATFORM)]} { return $::env(PLATFORM) }
  return $::env(FLOW_HOME)/platforms/asap7
}

# Liberty of the flavours that the netlists use, RVT when they name none
proc tpitest::liberty_files {args} {
  variable comb_groups
  set flavours {}
  foreach path $args {
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} [slurp $path]] {
      dict set flavours [dict get {R RVT L LVT SL SLVT} $suffix] 1
    }
  }
  if {![dict size $flavours]} { dict set flavours RVT 1 }
  set files {}
  set blackboxes {}
  foreach flavour [dict keys $flavours] {
    foreach group $comb_groups {
      lappend files [lindex [lsort [glob [platform]/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]] 0]
    }
    lappend blackboxes [lindex [glob [platform]/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_2*.lib] 0]
  }
  lappend blackboxes [platform]/lib/NLDM/fakeram7_256x32.lib
  return [list $files $blackboxes]
}

proc tpitest::slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc tpitest::spit {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# variables that a settings file sets, read in a safe interpreter
proc tpitest::read_settings {path} {
  set interp [interp create -safe]
  set before [$interp eval {info vars}]
  $interp eval [tpitest::slurp $path]
  set values {}
  foreach name [$interp eval {info vars}] {
    if {$name ni $before} { dict set values $name [$interp eval [list set $name]] }
  }
  interp delete $interp
  return $values
}

# runs a yosys script, returns its log; a yosys error is raised with the log tail
proc tpitest::yosys {script log} {
  spit $log.ys $script
  if {[catch {exec yosys -q -l $log -s $log.ys 2>@1} message]} {
    set tail [lrange [split [string trim $message] \n] end-4 end]
    return -code error "yosys: [join $tail { | }]"
  }
  return [slurp $log]
}

proc tpitest::uncomment {line} { regsub {#.*$} $line {} }

# cell master classes by ASAP7 name
proc tpitest::master_class {master} {
  switch -glob -- $master {
    SDFH* { return {flop rise} }
    SDFL* { return {flop fall} }
    DFFH* - DFFASRH* { return {plainflop rise} }
    DFFL* { return {plainflop fall} }
    DHL* { return {latch high} }
    DLL* { return {latch low} }
    ICG* { return {icg rise} }
    BUF* - HB* { return {buf {}} }
    INV* - CKINV* { return {inv {}} }
    default { return {comb {}} }
  }
}

# copy of a netlist without physical-only instances (taps, fillers), which have no Liberty view
proc tpitest::logical_netlist {verilog work tag} {
  set text [slurp $verilog]
  set count [regsub -all -line {^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$} $text {} text]
  if {!$count} { return $verilog }
  spit $work/$tag.logical.v $text
  return $work/$tag.logical.v
}

# netlist through yosys: cells, port and net names, loads and drivers by bit
proc tpitest::read_netlist {verilog top work tag} {
  lassign [liberty_files $verilog] comb seq
  set verilog [logical_netlist $verilog $work $tag]
  set script ""
  foreach lib [concat $comb $seq] { append script "read_liberty -lib $lib\n" }
  append script "read_verilog $verilog\nhierarchy -check -top $top\nwrite_json $work/$tag.json\n"
  yosys $script $work/$tag.read.log
  set doc [json::json2dict [slurp $work/$tag.json]]
  set module [dict get $doc modules $top]

  set netlist [dict create cells {} names {} ports {} loads {} driver {} bits {} conflicts {}]
  set loads {}
  set conflicts {}
  dict for {name port} [dict get $module ports] {
    set bits [dict get $port bits]
    dict set netlist ports $name [list [dict get $port direction] $bits]
    set width [llength $bits]
    for {set i 0} {$i < $width} {incr i} {
      set bit [lindex $bits $i]
      set full [expr {$width > 1 || [string match *\[* $name] ? "$name\[$i\]" : $name}]
      dict set netlist names $bit $full
      if {[dict get $port direction] eq "input"} {
        dict set netlist driver $bit [list port $full]
      } else {
        dict lappend loads $bit [list port $full]
      }
    }
  }
  dict for {name net} [dict get $module netnames] {
    if {[dict get $net hide_name]} continue
    set bits [dict get $net bits]
    set width [llength $bits]
    for {set i 0} {$i < $width} {incr i} {
      set bit [lindex $bits $i]
      if {[dict exists $netlist names $bit]} continue
      dict set netlist names $bit [expr {$width > 1 ? "$name\[$i\]" : $name}]
    }
  }
  dict for {inst cell} [dict get $module cells] {
    set type [dict get $cell type]
    set pins {}
    dict for {port bits} [dict get $cell connections] {
      set dir [dict get $cell port_directions $port]
      set index 0
      foreach bit $bits {
        set pin [expr {[llength $bits] > 1 ? "$port\[$index\]" : $port}]
        incr index
        if {![string is integer -strict $bit]} continue
        dict set pins $pin [list $dir $bit]
        if {$dir eq "output"} {
          if {[dict exists $netlist driver $bit]} {
            dict lappend conflicts $bit [dict get $netlist driver $bit] [list $inst $pin]
          }
          dict set netlist driver $bit [list $inst $pin]
        } else {
          dict lappend loads $bit [list $inst $pin]
        }
      }
    }
    dict set netlist cells $inst [dict create type $type pins $pins]
  }
  dict set netlist loads $loads
  dict set netlist conflicts $conflicts
  dict for {bit name} [dict get $netlist names] { dict set netlist bits $name $bit }
  return $netlist
}

proc tpitest::pin_bit {netlist inst pin} {
  lindex [dict get $netlist cells $inst pins $pin] 1
}

proc tpitest::net_name {netlist bit} {
  if {[dict exists $netlist names $bit]} { return [dict get $netlist names $bit] }
  return "<bit $bit>"
}

proc tpitest::loads {netlist bit} {
  if {[dict exists $netlist loads $bit]} { return [dict get $netlist loads $bit] }
  return {}
}

# clock port of a clock pin, through buffers, inverters and clock gates
proc tpitest::clock_source {netlist bit} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {![dict exists $netlist driver $bit]} { return [list "" $inverted] }
    lassign [dict get $netlist driver $bit] inst pin
    if {$inst eq "port"} { return [list $pin $inverted] }
    lassign [master_class [dict get $netlist cells $inst type]] class
    switch $class {
      buf { set bit [pin_bit $netlist $inst A] }
      inv { set bit [pin_bit $netlist $inst A]; set inverted [expr {!$inverted}] }
      icg { set bit [pin_bit $netlist $inst CLK] }
      default { return [list "" $inverted] }
    }
  }
  return [list "" $inverted]
}

proc tpitest::element {netlist inst} {
  set master [dict get $netlist cells $inst type]
  lassign [master_class $master] class edge
  lassign [clock_source $netlist [pin_bit $netlist $inst CLK]] clock inverted
  if {$inverted} {
    set edge [dict get {rise fall fall rise high low low high} $edge]
  }
  set kind [expr {$class eq "latch" ? "latch" : "flop"}]
  return [dict create inst $inst master $master kind $kind edge $edge clock $clock]
}

# next scan-path pins fed by a bit: SI pins, latch D pins and scan_out ports, seen through buffers
proc tpitest::scan_successors {netlist bit {depth 0}} {
  set found {}
  foreach load [loads $netlist $bit] {
    lassign $load inst pin
    if {$inst eq "port"} {
      if {[string match scan_out* $pin]} { lappend found [list port $pin 0] }
      continue
    }
    lassign [master_class [dict get $netlist cells $inst type]] class
    if {$class eq "flop" && $pin eq "SI"} {
      lappend found [list $inst SI 0]
    } elseif {$class eq "latch" && $pin eq "D"} {
      lappend found [list $inst D 0]
    } elseif {($class eq "buf" || $class eq "inv") && $depth < 4} {
      set out [pin_bit $netlist $inst Y]
      foreach next [scan_successors $netlist $out [expr {$depth + 1}]] {
        lassign $next ni np inverted
        lappend found [list $ni $np [expr {$inverted ^ ($class eq "inv")}]]
      }
    }
  }
  return $found
}

# traces chain i from scan_in[i]; returns {elements error}
proc tpitest::trace_chain {netlist index scan_in scan_out} {
  set port "$scan_in\[$index\]"
  if {![dict exists $netlist bits $port]} { return [list {} "no port $port"] }
  set bit [dict get $netlist bits $port]
  set elements {}
  set seen {}
  while 1 {
    set next [scan_successors $netlist $bit]
    if {[llength $next] != 1} {
      set where [expr {[llength $elements] ? [dict get [lindex $elements end] inst] : $port}]
      return [list $elements "scan path after $where has [llength $next] successors ([join $next {, }])"]
    }
    lassign [lindex $next 0] inst pin inverted
    if {$inverted} { return [list $elements "inverter on the scan path into $inst"] }
    if {$inst eq "port"} {
      if {$pin ne "$scan_out\[$index\]"} { return [list $elements "chain $index ends at $pin"] }
      return [list $elements ""]
    }
    if {[dict exists $seen $inst]} { return [list $elements "loop at $inst"] }
    dict set seen $inst 1
    set e [element $netlist $inst]
    lappend elements $e
    set bit [pin_bit $netlist $inst [expr {[dict get $e kind] eq "latch" ? "Q" : "QN"}]]
  }
}

proc tpitest::scan_flops {netlist} {
  set flops {}
  dict for {inst cell} [dict get $netlist cells] {
    if {[lindex [master_class [dict get $cell type]] 0] eq "flop"} { lappend flops $inst }
  }
  return [lsort $flops]
}

proc tpitest::flops_of {elements} {
  set flops {}
  foreach e $elements { if {[dict get $e kind] eq "flop"} { lappend flops $e } }
  return $flops
}

# stitching rules of the specification on traced chains; returns violations
proc tpitest::chain_violations {netlist chains count scan_clock} {
  set violations {}
  if {[llength $chains] != $count} { lappend violations "[llength $chains] chains traced, $count expected" }

  # membership
  set member {}
  foreach elements $chains {
    foreach e [flops_of $elements] { dict incr member [dict get $e inst] }
  }
  foreach flop [scan_flops $netlist] {
    if {![dict exists $member $flop]} {
      lappend violations "scan flop $flop is in no chain"
    } elseif {[dict get $member $flop] > 1} {
      lappend violations "scan flop $flop is in [dict get $member $flop] chains"
    }
  }

  # lengths
  set lengths {}
  foreach elements $chains { lappend lengths [llength [flops_of $elements]] }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend violations "chain lengths $lengths differ by more than one"
  }

  # segment order and contiguity
  set labels {}
  set breaks 0
  set index 0
  foreach elements $chains {
    set previous ""
    set runs {}
    foreach e [flops_of $elements] {
      set label [dict get $e clock]_[dict get $e edge]
      dict set labels $label 1
      if {$label ne $previous} {
        if {[lsearch -exact $runs $label] >= 0} { lappend violations "chain $index returns to segment $label" }
        lappend runs $label
        if {$previous ne ""} {
          incr breaks
          if {[string match *_rise $previous] && [string match *_fall $label]} {
            lappend violations "chain $index goes from rising $previous to falling $label"
          }
        }
        set previous $label
      }
    }
    incr index
  }
  if {$breaks > [dict size $labels] - 1} {
    lappend violations "$breaks segment changes inside chains for [dict size $labels] segments, so segments are not cut as contiguous slices"
  }

  # lockup latches between elements and at both ends
  set index 0
  foreach elements $chains {
    set launch [dict create kind flop clock $scan_clock edge fall inst "scan_in\[$index\]"]
    set latches {}
    foreach e [concat $elements [list [dict create kind flop clock $scan_clock edge rise inst "scan_out\[$index\]"]]] {
      if {[dict get $e kind] eq "latch"} {
        lappend latches $e
        continue
      }
      set where "[dict get $launch inst] -> [dict get $e inst]"
      # the generator is a falling-edge launcher and the compactor a rising-edge
      # receiver of the scan clock, so both chain ends follow the general rule
      set need [expr {[dict get $launch clock] ne [dict get $e clock]}]
      set both_fall [expr {[dict get $launch edge] eq "fall" && [dict get $e edge] eq "fall"}]
      set want_master [expr {$both_fall ? "DHL" : "DLL"}]
      set want_clock [dict get $launch clock]
      if {[llength $latches] > 1} {
        lappend violations "chain $index: [llength $latches] latches at $where"
      } elseif {$need && ![llength $latches]} {
        lappend violations "chain $index: no lockup latch at $where"
      } elseif {!$need && [llength $latches]} {
        lappend violations "chain $index: unexpected latch [dict get [lindex $latches 0] inst] at $where"
      } elseif {$need} {
        set latch [lindex $latches 0]
        if {![string match $want_master* [dict get $latch master]]} {
          lappend violations "chain $index: latch [dict get $latch inst] at $where is [dict get $latch master], $want_master expected"
        }
        if {[dict get $latch clock] ne $want_clock} {
          lappend violations "chain $index: latch [dict get $latch inst] at $where is clocked by [dict get $latch clock], $want_clock expected"
        }
        set expected_edge [expr {$want_master eq "DHL" ? "high" : "low"}]
        if {[string match $want_master* [dict get $latch master]] && [dict get $latch edge] ne $expected_edge} {
          lappend violations "chain $index: latch [dict get $latch inst] at $where sees an inverted clock"
        }
      }
      set launch $e
      set latches {}
    }
    incr index
  }
  return $violations
}

proc tpitest::driver_conflicts {netlist} {
  set found {}
  dict for {bit drivers} [dict get $netlist conflicts] {
    lappend found "net [net_name $netlist $bit] has several drivers ([lsort -unique $drivers])"
  }
  return $found
}

# traces every chain; returns {chains errors}
proc tpitest::trace_all {netlist count scan_in scan_out} {
  set chains {}
  set errors {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [trace_chain $netlist $i $scan_in $scan_out] elements error
    lappend chains $elements
    if {$error ne ""} { lappend errors "chain $i: $error" }
  }
  return [list $chains $errors]
}

# report: dict of section -> {header rows}
# strict: every line belongs to a section, as the specification's format has it
proc tpitest::read_report {path {strict 0}} {
  set sections [dict create]
  set current ""
  set number 0
  foreach line [split [slurp $path] \n] {
    incr number
    if {!$strict && $current eq "" && ![string match "== *" $line]} continue
    if {[regexp {^== (\S+) ==\s*$} $line -> name]} {
      if {[dict exists $sections $name]} { return -code error "report line $number: section $name repeated" }
      set current $name
      dict set sections $name [list {} {}]
      set have_header 0
      continue
    }
    if {[string trim $line] eq ""} continue
    if {$current eq ""} { return -code error "report line $number: text before the first section" }
    set fields [split $line \t]
    if {!$have_header} {
      dict set sections $current [list $fields {}]
      set have_header 1
    } else {
      lassign [dict get $sections $current] header rows
      lappend rows $fields
      dict set sections $current [list $header $rows]
    }
  }
  return $sections
}

# rows of a report section as dicts keyed by the header
proc tpitest::section_rows {sections name} {
  lassign [dict get $sections $name] header rows
  set result {}
  foreach row $rows {
    set record {}
    foreach key $header value $row { dict set record $key $value }
    lappend result $record
  }
  return $result
}

# SCANDEF subset: list of DEF chains in file order
proc tpitest::read_scandef {path} {
  set text [slurp $path]
  regsub -all {\(} $text { ( } text
  regsub -all {\)} $text { ) } text
  regsub -all {;} $text { ; } text
  set tokens [regexp -all -inline {\S+} $text]
  set position [lsearch -exact $tokens SCANCHAINS]
  if {$position < 0} { return -code error "no SCANCHAINS section" }
  set declared [lindex $tokens [expr {$position + 1}]]
  set i [expr {$position + 3}]
  set chains {}
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$token eq "END"} break
    if {$token ne "-"} { return -code error "unexpected '$token' in SCANCHAINS" }
    set chain [dict create name [lindex $tokens [incr i]] floating {} ordered {} partition "" maxbits "" start {} stop {}]
    incr i
    while {[lindex $tokens $i] ne ";"} {
      if {[lindex $tokens $i] ne "+"} { return -code error "unexpected '[lindex $tokens $i]' in [dict get $chain name]" }
      set keyword [lindex $tokens [incr i]]
      incr i
      set values {}
      while {[lindex $tokens $i] ni {+ ;}} {
        lappend values [lindex $tokens $i]
        incr i
        if {$i >= [llength $tokens]} { return -code error "unterminated chain [dict get $chain name]" }
      }
      switch $keyword {
        PARTITION {
          dict set chain partition [lindex $values 0]
          if {[lindex $values 1] eq "MAXBITS"} { dict set chain maxbits [lindex $values 2] }
        }
        START - STOP { dict set chain [string tolower $keyword] $values }
        FLOATING - ORDERED {
          set elements {}
          set current ""
          for {set k 0} {$k < [llength $values]} {incr k} {
            set value [lindex $values $k]
            if {$value eq "("} {
              set k [expr {$k + 3}]
              if {[lindex $values $k] ne ")"} { return -code error "bad pin group in [dict get $chain name]" }
            } else {
              lappend elements [string map {\\ {}} $value]
            }
          }
          if {$keyword eq "ORDERED"} {
            dict lappend chain ordered $elements
          } else {
            dict lappend chain floating {*}$elements
          }
        }
        default { return -code error "unknown keyword $keyword in [dict get $chain name]" }
      }
    }
    lappend chains $chain
    incr i
  }
  if {$declared != [llength $chains]} { return -code error "SCANCHAINS $declared declared, [llength $chains] listed" }
  return $chains
}

# compares DEF chains with traced chains; returns mismatches
proc tpitest::scandef_mismatches {defchains chains scan_in scan_out} {
  set problems {}
  set longest 0
  foreach elements $chains { set longest [expr {max($longest, [llength [flops_of $elements]])}] }
  set by_chain {}
  foreach d $defchains {
    if {![regexp {^chain(\d+)_seg(\d+)$} [dict get $d name] -> i j]} {
      lappend problems "DEF chain [dict get $d name] is not named chain<i>_seg<j>"
      continue
    }
    dict set by_chain $i $j $d
  }
  set index 0
  foreach elements $chains {
    if {![dict exists $by_chain $index]} {
      lappend problems "chain $index has no DEF chain"
      incr index
      continue
    }
    set segments [dict get $by_chain $index]
    set order [lsort -integer [dict keys $segments]]
    set expected {}
    for {set j 0} {$j < [llength $order]} {incr j} { lappend expected $j }
    if {$order ne $expected} { lappend problems "chain $index segments are numbered $order" }

    # a head latch belongs to the scan_in connection, so seg0 may start at its output
    set head_latch ""
    if {[llength $elements] && [dict get [lindex $elements 0] kind] eq "latch"} {
      set head_latch [dict get [lindex $elements 0] inst]
      set elements [lrange $elements 1 end]
    }

    # physical segments: split after each lockup latch and at clock or edge changes
    set physical {}
    set current {}
    set label ""
    foreach e $elements {
      if {[dict get $e kind] eq "flop"} {
        set l [dict get $e clock]_[dict get $e edge]
        if {$label ne "" && $l ne $label && [llength $current] && [dict get [lindex $current end] kind] ne "latch"} {
          lappend physical $current
          set current {}
        }
        set label $l
      }
      lappend current $e
      if {[dict get $e kind] eq "latch" && [llength [flops_of $current]]} {
        lappend physical $current
        set current {}
        set label ""
      }
    }
    if {[llength $current]} { lappend physical $current }
    if {[llength $physical] != [llength $order]} {
      lappend problems "chain $index has [llength $physical] segments, SCANDEF lists [llength $order]"
    }
    foreach j $order segment $physical {
      if {$j eq "" || $segment eq ""} continue
      set d [dict get $segments $j]
      set name [dict get $d name]
      set insts {}
      foreach e $segment { lappend insts [string map {\\ {}} [dict get $e inst]] }
      set groups [dict get $d ordered]
      set listed [concat [dict get $d floating] {*}$groups]

      # a head latch may also be listed in seg0, ORDERED with the head flop
      set head_name [string map {\\ {}} $head_latch]
      if {$j == 0 && $head_latch ne "" && $head_name in $listed} { set insts [linsert $insts 0 $head_name] }
      if {[lsort $listed] ne [lsort $insts]} {
        lappend problems "$name lists {$listed}, traced {$insts}"
        continue
      }
      foreach group $groups {
        if {[string first " $group " " $insts "] < 0} {
          lappend problems "$name ORDERED {$group} is not a traced run of the segment"
        }
      }
      set has_latch [expr {[dict get [lindex $segment end] kind] eq "latch"}]
      if {$has_latch && [lsearch -exact $groups [lrange $insts end-1 end]] < 0} {
        lappend problems "$name ends in lockup latch [lindex $insts end] without the ORDERED pair {[lrange $insts end-1 end]}"
      }
      if {!$has_latch && [llength [flops_of $segment]] == [llength $segment] && [llength $groups] && !($j == 0 && $head_latch ne "")} {
        lappend problems "$name has ORDERED elements but no lockup latch"
      }
      set flops [flops_of $segment]
      if {[llength $flops]} {
        set f [lindex $flops 0]
        set want [dict get $f clock]_[dict get $f edge]
        if {[dict get $d partition] ne $want} { lappend problems "$name PARTITION [dict get $d partition], $want expected" }
      }
      if {[dict get $d maxbits] ne $longest} { lappend problems "$name MAXBITS [dict get $d maxbits], $longest expected" }
      set start [dict get $d start]
      if {$j == 0} {
        set allowed [list [list PIN "$scan_in\[$index\]"]]
        if {$head_latch ne "" && $head_name ni $listed} { set allowed [list [list $head_name Q]] }
        if {[string map {\\ {}} $start] ni $allowed} { lappend problems "$name starts at {$start}, {[lindex $allowed 0]} expected" }
      } elseif {[string map {\\ {}} [lindex $start 0]] ne [string map {\\ {}} [dict get [lindex $physical [expr {$j - 1}] end] inst]]} {
        lappend problems "$name starts at {$start}, not at the previous segment's end"
      }
      set stop [dict get $d stop]
      if {$j == [llength $physical] - 1} {
        if {$stop ne [list PIN "$scan_out\[$index\]"]} { lappend problems "$name stops at {$stop}" }
      } elseif {[string map {\\ {}} [lindex $stop 0]] ne [string map {\\ {}} [dict get [lindex [lindex $physical [expr {$j + 1}]] 0] inst]]} {
        lappend problems "$name stops at {$stop}, not at the next segment's head"
      }
    }
    incr index
  }
  if {[dict size $by_chain] != [llength $chains]} {
    lappend problems "SCANDEF covers [dict size $by_chain] chains, [llength $chains] traced"
  }
  return $problems
}

# change list: {records problems}
proc tpitest::read_changes {path} {
  set lines [split [string trimright [slurp $path] \n] \n]
  set problems {}
  if {[lindex $lines 0] ne "# hahndorf-tpi changes 1"} { lappend problems "first line is '[lindex $lines 0]'" }
  set records {}
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[catch {dict size $line}]} {
      lappend problems "line $number is not a Tcl dict"
      continue
    }
    set problem [change_problem $line]
    if {$problem ne ""} { lappend problems "line $number: $problem" }
    lappend records $line
  }
  return [list $records $problems]
}

proc tpitest::change_problem {record} {
  if {![dict exists $record op]} { return "no op" }
  set op [dict get $record op]
  switch $op {
    control0 - control1 - observe { set keys {op site tpff cells} }
    tpff { set keys {op tpff cells clock edge ports} }
    lockup { set keys {op cells clock edge link} }
    scan_out { set keys {op cells chain link} }
    default { return "op '$op' unknown" }
  }
  foreach key $keys {
    if {![dict exists $record $key]} { return "$op without $key" }
  }
  if {$op in {tpff lockup scan_out} && [dict exists $record site]} { return "$op with a site" }
  foreach key [dict keys $record] {
    if {$key ni $keys} { return "unknown key $key for $op" }
  }
  foreach cell [dict get $record cells] {
    if {[llength $cell] != 2} { return "cells entry '$cell' is not {name master}" }
  }
  if {$op in {lockup scan_out}} {
    set link [dict get $record link]
    if {[catch {dict size $link}] || [lsort [dict keys $link]] ne {from to}} { return "link '$link' is not a dict of from and to" }
    if {[llength [dict get $record cells]] != 1} { return "$op with [llength [dict get $record cells]] cells, one expected" }
  }
  if {$op eq "scan_out"} {
    if {![string is integer -strict [dict get $record chain]] || [dict get $record chain] < 0} {
      return "chain '[dict get $record chain]' is not a chain index"
    }
    return ""
  }
  if {$op eq "tpff"} {
    set ports [dict get $record ports]
    if {[catch {dict size $ports}]} { return "ports '$ports' is not a dict" }
    dict for {port pins} $ports {
      if {[llength $pins] == 0 || $pins ne [lsort $pins]} { return "ports of $port are empty or not sorted" }
    }
  }
  if {$op in {tpff lockup}} {
    if {[dict get $record edge] ni {rise fall}} { return "edge '[dict get $record edge]'" }
    return ""
  }
  set site [dict get $record site]
  if {[catch {dict size $site}]} { return "site is not a dict" }
  foreach key {support fanout sinks states values} {
    if {![dict exists $site $key]} { return "site without $key" }
  }
  foreach key [dict keys $site] {
    if {$key ni {support fanout sinks states values}} { return "unknown site key $key" }
  }
  foreach key {support fanout sinks} {
    set names [dict get $site $key]
    if {$names ne [lsort $names]} { return "site $key is not sorted" }
  }
  set states [dict get $site states]
  set values [dict get $site values]
  if {[llength $states] < 64} { return "[llength $states] states, at least 64 expected" }
  if {[string length $values] != [llength $states]} { return "[string length $values] values for [llength $states] states" }
  if {![regexp {^[01]+$} $values]} { return "values are not a string of 0 and 1" }
  set width [llength [dict get $site support]]
  foreach state $states {
    if {![regexp {^[0-9a-fA-F]+$} $state]} { return "state '$state' is not hex" }
    if {4 * [string length $state] < $width} { return "state '$state' is narrower than its support of $width" }
  }
  return ""
}

# instance boxes of an OpenROAD block in um, a list {name xmin ymin xmax ymax} a line
proc tpitest::write_boxes {block path} {
  set units [$block getDbUnitsPerMicron]
  set lines {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
    lappend lines [list [$inst getName] {*}$corners]
  }
  spit $path [join $lines \n]\n
}

# max_capacitance of every output pin in Liberty files: dict master pin -> fF
proc tpitest::max_capacitance {files} {
  set limits {}
  set pattern {capacitive_load_unit|^\s*(cell|pin) \(|max_capacitance}
  foreach path $files {
    if {[string match *.gz $path]} {
      set text [exec zcat $path | grep -E $pattern]
    } else {
      set text [exec grep -E $pattern $path]
    }
    set cell ""
    set pin ""
    set scale ""
    foreach line [split $text \n] {
      if {[regexp {capacitive_load_unit\s*\(\s*([^)]*)\)} $line -> unit]} {
        set unit [string tolower [string map {" " "" \" ""} $unit]]
        if {![dict exists {1,ff 1.0 1,pf 1000.0} $unit]} { error "$path gives capacitance in $unit, not in ff or pf" }
        set scale [dict get {1,ff 1.0 1,pf 1000.0} $unit]
      } elseif {[regexp {^\s*cell \(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin \(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      } elseif {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
        if {$scale eq ""} { error "$path gives max_capacitance before its capacitive_load_unit" }
        dict set limits $cell $pin [expr {$value * $scale}]
      }
    }
  }
  return $limits
}

# md5 of every file under a folder, hidden ones included
proc tpitest::folder_sums {folder} {
  package require md5
  set sums {}
  if {![file isdirectory $folder]} { return missing }
  # glob ANDs hidden with the file types, so hidden entries need a glob of their own
  set paths [concat [glob -nocomplain -directory $folder *] \
    [glob -nocomplain -directory $folder -types hidden *]]
  foreach path [lsort -unique $paths] {
    set tail [file tail $path]
    if {$tail in {. ..}} continue
    if {[file isdirectory $path]} {
      lappend sums $tail/ [folder_sums $path]
    } else {
      lappend sums $tail [md5::md5 -hex -file $path]
    }
  }
  return $sums
}

# output files of a run, by their content type
proc tpitest::outputs {folder} {
  set found {}
  foreach {key patterns} {
    odb {*.odb}
    verilog {*.v}
    scandef {*.scandef *.def *scandef*}
    changes {*.changes *changes*}
    report {*.report *report*}
  } {
    set matches {}
    foreach pattern $patterns {
      foreach path [glob -nocomplain -directory $folder -types f $pattern] {
        if {[lsearch -exact $matches $path] < 0} { lappend matches $path }
      }
    }
    if {[llength $matches] == 1} { dict set found $key [lindex $matches 0] }
  }
  return $found
}
