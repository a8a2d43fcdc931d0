# usage: openroad -exit -no_init own_hold.tcl, with env SETTINGS ODB SDC MODE
#   PROPAGATE (1 after the tree)
# output for judge.tcl, PHASE being result and then bypassed (the delay
# cells of own paths taken out):
#   tpff NAME CLOCK_NET
#   cell NAME MASTER MEND_PINS
#   own PHASE MODE CORNER SLACK START END MEND_PIN
#   setup MODE MEND_PIN SLACK
set settings [interp create -safe]
set handle [open $env(SETTINGS)]
interp eval $settings [read $handle]
close $handle
foreach key {lef liberty_slow liberty_fast} {
  set $key [interp eval $settings [list set $key]]
}
set mode $env(MODE)

foreach file $lef { read_lef $file }
define_corners slow fast
foreach file $liberty_slow { read_liberty -corner slow $file }
foreach file $liberty_fast { read_liberty -corner fast $file }
read_db $env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built $env(PROPAGATE)
read_sdc $env(SDC)
if {$env(PROPAGATE)} { set_propagated_clock [all_clocks] }
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift case on the SE pins of scan flops
# A clock gate whose SE is held at 1 passes no edge in OpenSTA, so the case
# value goes on the flops and the clock gate keeps its timing.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# delay cells of own paths
proc is_delay {inst} { string match HB* [[$inst getMaster] getName] }

proc scan_end {term} {
  if {[[$term getMTerm] getName] eq "SI"} { return 1 }
  return [string match tpi_lockup_* [[$term getInst] getName]]
}

# the pins that a run of delay cells starting at inst ends on
proc delay_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach term [$net getITerms] {
    set load [$term getInst]
    if {$load eq $inst || [[$term getMTerm] getIoType] ne "INPUT"} { continue }
    if {[is_delay $load]} {
      lappend loads {*}[delay_loads $load]
    } else {
      lappend loads $term
    }
  }
  if {[llength [$net getBTerms]]} { lappend loads port }
  return $loads
}

proc own_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![is_delay $inst]} { continue }
    set loads [delay_loads $inst]
    if {"port" in $loads} { continue }
    if {[llength [lmap term $loads { expr {[scan_end $term] ? $term : [continue]} }]]} { continue }
    set ends [lsort -unique [lmap term $loads { format %s/%s [[$term getInst] getName] [[$term getMTerm] getName] }]]
    lappend cells [list $inst $ends]
  }
  return $cells
}

proc bypass {cells} {
  foreach item $cells {
    set inst [lindex $item 0]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] eq $inst} { continue }
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# The mend pin of a path into a TP-FF is its D pin. On a path from a TP-FF it
# is the first input after the control gate's output, past delay cells.
proc mend_pin {path endpoint} {
  if {[regexp {^tpi_ff_\d+/D$} $endpoint]} { return $endpoint }
  set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  set index [lsearch -regexp $pins {^tpi_ff_\d+/QN$}]
  if {$index < 0} { return - }
  set gate [file dirname [lindex $pins [incr index]]]
  while {$index < [llength $pins] && [file dirname [lindex $pins $index]] eq $gate} { incr index }
  while {$index < [llength $pins]} {
    set name [file dirname [lindex $pins $index]]
    if {![string match HB* [get_property [get_cells $name] ref_name]]} {
      return [lindex $pins $index]
    }
    incr index 2
  }
  return -
}

proc scan_pin {pin} {
  if {[llength [get_ports -quiet $pin]]} { return 1 }
  if {[file tail $pin] eq "SI"} { return 1 }
  return [string match tpi_lockup_* [file dirname $pin]]
}

# worst path of each start and endpoint pair, so that every mend pin shows
proc own_paths {phase} {
  set tpffs [lsort [lmap inst [$::block getInsts] {
    expr {[string match tpi_ff_* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set seen {}
  set pins {}
  foreach corner {fast slow} {
    foreach name $tpffs {
      foreach how [list [list -from [get_cells $name]] [list -to [get_pins $name/D]]] {
        foreach path [find_timing_paths {*}$how -corner $corner -path_delay min \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set endpoint [get_full_name [get_property $path endpoint]]
          if {[scan_pin $endpoint]} { continue }
          set slack [get_property $path slack]
          if {![string is double -strict $slack] || abs($slack) > 1e6} { continue }
          set start [get_full_name [get_property $path startpoint]]
          if {[dict exists $seen $corner $start $endpoint]} { continue }
          dict set seen $corner $start $endpoint 1
          set pin [mend_pin $path $endpoint]
          puts [format "own %s %s %s %.2f %s %s %s" $phase $::mode $corner $slack $start $endpoint $pin]
          if {$pin ne "-"} { dict set pins $pin 1 }
        }
      }
    }
  }
  return [dict keys $pins]
}

foreach inst [$block getInsts] {
  if {[string match tpi_ff_* [$inst getName]]} {
    puts "tpff [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
  }
}
set cells [own_cells]
foreach item $cells {
  lassign $item inst ends
  puts "cell [$inst getName] [[$inst getMaster] getName] [join $ends ,]"
}

estimate_parasitics -placement
set pins [own_paths result]
foreach item $cells { lappend pins {*}[lindex $item 1] }
foreach pin [lsort -unique $pins] {
  # a path endpoint such as a clock-gate enable is found by -to only
  set path [find_timing_paths -through [get_pins $pin] -corner slow -path_delay max]
  if {![llength $path]} { set path [find_timing_paths -to [get_pins $pin] -corner slow -path_delay max] }
  set slack [expr {[llength $path] ? [format %.2f [get_property [lindex $path 0] slack]] : "none"}]
  puts "setup $mode $pin $slack"
}

bypass $cells
estimate_parasitics -placement
own_paths bypassed
