# usage: openroad -exit -no_init check_order.tcl
#   env: ODB SDC SCANDEF TOLERANCE_PS [BEFORE] [REPORT] [PREFIX]
set platform $env(FLOW_HOME)/platforms/asap7
set prefix [expr {[info exists env(PREFIX)] ? $env(PREFIX) : "order"}]
set tolerance $env(TOLERANCE_PS)
set failures 0

source [file join [file dirname [info script]] common.tcl]

# scandef as a list of physical chains, each a list of {name kind partition}
proc read_chains {path} {
  set chains [dict create]
  set body [scanchains_body $path]
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} { continue }
    if {![regexp {^- chain(\d+)_seg(\d+) (.*)$} $statement -> chain segment rest]} {
      error "unparsed statement in $path: [string range $statement 0 60]"
    }
    if {![regexp {\+ PARTITION (\S+)} $rest -> partition]} {
      error "chain$chain\_seg$segment has no PARTITION"
    }
    foreach clause [lrange [split $rest "+"] 1 end] {
      set words [regsub -all {\( (IN|OUT) \S+ \)} [string trim $clause] ""]
      set kind [lindex $words 0]
      if {$kind ni {FLOATING ORDERED}} { continue }
      foreach name [lrange $words 1 end] {
        dict lappend chains $chain [list $name $kind $partition]
      }
    }
  }
  return $chains
}

# runs of consecutive FLOATING elements of one partition, as {chain position
# names}; the chain's last element drives scan_out and belongs to no run
proc find_runs {chains} {
  set runs {}
  dict for {chain elements} $chains {
    set names {}
    set previous ""
    set start 0
    set position 0
    set tail [list [lindex $elements end 0] TAIL {}]
    foreach element [concat [lrange $elements 0 end-1] [list $tail] {{{} END {}}}] {
      lassign $element name kind partition
      set key [expr {$kind eq "FLOATING" ? $partition : ""}]
      if {$key ne $previous || $key eq ""} {
        if {[llength $names] > 0} {
          lappend runs [list $chain $start $names $previous]
        }
        set names {}
        set start $position
      }
      if {$key ne ""} { lappend names $name }
      set previous $key
      incr position
    }
  }
  return $runs
}

# design and timing
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
define_corners slow fast
foreach lib [glob $platform/lib/NLDM/*RVT_SS*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} { continue }
  read_liberty -corner slow $lib
}
foreach lib [glob $platform/lib/NLDM/*RVT_FF*.lib*] {
  if {[string match *SRAM* $lib] || [string match *FAKE* $lib] || [string match *250407* $lib]} { continue }
  read_liberty -corner fast $lib
}
read_db $env(ODB)
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

if {[catch {read_chains $env(SCANDEF)} chains]} {
  result scandef_read 0 $chains
  exit 1
}

# swaps made after the ordering are undone, latest first
set edits {}
if {[info exists env(REPORT)]} {
  if {[catch {report_section $env(REPORT) edits} edits]} {
    result report_read 0 $edits
    exit 1
  }
  set swaps [lreverse [lsearch -all -inline -index 0 $edits swap]]
  set unknown {}
  foreach row $swaps {
    lassign $row - first second
    set places {}
    dict for {chain elements} $chains {
      set index 0
      foreach element $elements {
        if {[lindex $element 0] in [list $first $second]} { lappend places [list $chain $index] }
        incr index
      }
    }
    if {[llength $places] != 2} {
      lappend unknown "$first/$second"
      continue
    }
    lassign $places a b
    set element_a [lindex [dict get $chains [lindex $a 0]] [lindex $a 1]]
    set element_b [lindex [dict get $chains [lindex $b 0]] [lindex $b 1]]
    dict set chains [lindex $a 0] [lreplace [dict get $chains [lindex $a 0]] [lindex $a 1] [lindex $a 1] \
      [lreplace $element_a 0 0 [lindex $element_b 0]]]
    dict set chains [lindex $b 0] [lreplace [dict get $chains [lindex $b 0]] [lindex $b 1] [lindex $b 1] \
      [lreplace $element_b 0 0 [lindex $element_a 0]]]
  }
  result swaps_undone [expr {[llength $unknown] == 0}] "swap rows naming no single pair of SCANDEF elements: $unknown"
  puts "info: [llength $swaps] swap rows undone"
}

# leaf and arrival of every flop in a run
set runs [find_runs $chains]
set missing {}
foreach run $runs {
  lassign $run chain start names partition
  set edge [expr {[string match *_fall $partition] ? "fall" : "rise"}]
  foreach name $names {
    set inst [$block findInst $name]
    set pin [get_pins -quiet $name/CLK]
    if {$inst eq "NULL" || [llength $pin] != 1 || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} {
      lappend missing $name
      continue
    }
    set arrival [get_property $pin arrival_min_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing "$name (arrival '$arrival')"
      continue
    }
    set leaf($name) [$net getName]
    set early($name) $arrival
  }
}
result arrivals_found [expr {[llength $runs] > 0 && [llength $missing] == 0}] \
  "[llength $runs] runs, no leaf or clock arrival for [lrange $missing 0 4]"

# leaves contiguous, then ordered by falling mean arrival
set split_leaves {}
set misordered {}
set runs_checked 0
set leaves_most 0
foreach run $runs {
  lassign $run chain start names partition
  if {[llength [array names leaf]] == 0} { break }
  set sequence {}
  set seen {}
  foreach name $names {
    if {![info exists leaf($name)]} { continue }
    set net $leaf($name)
    if {[llength $sequence] == 0 || [lindex $sequence end] ne $net} {
      if {$net in $seen} {
        lappend split_leaves "chain $chain position $start: $net at $name"
      } else {
        lappend seen $net
      }
      lappend sequence $net
    }
    dict lappend members $chain,$start,$net $early($name)
  }
  incr runs_checked
  set leaves_most [expr {max($leaves_most, [llength $seen])}]
  set means {}
  foreach net $seen {
    set values [dict get $members $chain,$start,$net]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set count [llength $means]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set rise [expr {[lindex $means $j] - [lindex $means $i]}]
      if {$rise > $tolerance} {
        lappend misordered [format "chain %s position %s: %s (%.1f ps) ahead of %s (%.1f ps)" \
          $chain $start [lindex $seen $i] [lindex $means $i] [lindex $seen $j] [lindex $means $j]]
      }
    }
  }
  puts [format "info: chain %s position %s %s %d flops, leaf means %s" $chain $start $partition \
    [llength $names] [lmap mean $means {format %.1f $mean}]]
}
result leaves_contiguous [expr {$runs_checked > 0 && [llength $split_leaves] == 0}] \
  "[llength $split_leaves] split leaves, first [lrange $split_leaves 0 2]"
result leaves_by_arrival [expr {$runs_checked > 0 && [llength $misordered] == 0}] \
  "[llength $misordered] leaf pairs out of order beyond $tolerance ps, first [lrange $misordered 0 2]"
puts "info: $runs_checked runs, at most $leaves_most leaves in one run"

# members kept, leaf order kept, and an order row per reordered run
if {[info exists env(BEFORE)]} {
  if {[catch {find_runs [read_chains $env(BEFORE)]} before_runs]} {
    result before_read 0 $before_runs
    exit 1
  }
  foreach run $before_runs {
    lassign $run chain start names
    set former($chain,$start) $names
  }
  set moved {}
  set reshuffled {}
  set changed [dict create]
  foreach run $runs {
    lassign $run chain start names
    if {![info exists former($chain,$start)] ||
        [lsort $former($chain,$start)] ne [lsort $names]} {
      lappend moved "chain $chain position $start"
      continue
    }
    if {$former($chain,$start) ne $names} { dict incr changed $chain }
    foreach net [lsort -unique [lmap name $names {set leaf($name)}]] {
      set now [lmap name $names {expr {$leaf($name) eq $net ? $name : [continue]}}]
      set then [lmap name $former($chain,$start) {expr {$leaf($name) eq $net ? $name : [continue]}}]
      if {$now ne $then} { lappend reshuffled "chain $chain position $start leaf $net" }
    }
  }
  result run_members_kept [expr {[llength $moved] == 0 && [llength $runs] == [llength $before_runs]}] \
    "[llength $runs] runs against [llength $before_runs] before, members changed in [lrange $moved 0 2]"
  result leaf_order_kept [expr {[llength $reshuffled] == 0}] \
    "flops of one leaf in a new order: [lrange $reshuffled 0 2]"

  if {[info exists env(REPORT)]} {
    set rows [dict create]
    set unparsed {}
    foreach row [lsearch -all -inline -index 0 $edits order] {
      if {[regexp {^chain (\d+)$} [lindex $row 1] -> chain]} {
        dict incr rows $chain
      } else {
        lappend unparsed [join $row " "]
      }
    }
    set wrong {}
    foreach chain [lsort -unique [concat [dict keys $rows] [dict keys $changed]]] {
      set expected [expr {[dict exists $changed $chain] ? [dict get $changed $chain] : 0}]
      set listed [expr {[dict exists $rows $chain] ? [dict get $rows $chain] : 0}]
      if {$expected != $listed} { lappend wrong "chain $chain: $expected reordered runs, $listed order rows" }
    }
    result order_rows [expr {[llength $unparsed] == 0 && [llength $wrong] == 0}] \
      "[join $wrong {; }] [lrange $unparsed 0 1]"
    puts "info: [tcl::mathop::+ 0 {*}[dict values $changed]] runs reordered, [tcl::mathop::+ 0 {*}[dict values $rows]] order rows"
  }
}

exit [expr {$failures > 0}]
