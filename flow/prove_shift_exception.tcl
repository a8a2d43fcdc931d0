# prove_shift_exception.tcl: the shift SDC may drop the D-pin hold checks only
# if no scan flop can capture D while scan_en is 1, and the functional and
# capture SDCs may drop the SI-pin checks only if none can capture SI while
# scan_en is 0. Two things prove it: the Liberty next state of every scan
# master ignores D when SE is 1 and SI when SE is 0, and every SE pin is
# driven from the scan_en port through buffers and an even number of
# inverters.
# env: PROVE_ODB, PROVE_LIBERTY (the sequential Liberty files, space separated),
# PROVE_NAME (the test name printed)
set name $::env(PROVE_NAME)
set failures {}

# next state of each scan master, as a Tcl expression
set next_states [dict create]
foreach file $::env(PROVE_LIBERTY) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start 0
  while {[set start [string first "cell (SDF" $text $start]] >= 0} {
    set end [string first "  cell (" $text [expr {$start + 10}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set body [string range $text $start $end]
    set start $end
    regexp {cell \((\w+)\)} $body -> cell
    if {![regexp {next_state : "([^"]+)"} $body -> expression]} {
      lappend failures "$cell has no next state"
      continue
    }
    set tcl_expression [string map {* && + || ! !} $expression]
    regsub -all {\m(D|SE|SI)\M} $tcl_expression {$\1} tcl_expression
    dict set next_states $cell $tcl_expression
  }
}
if {![dict size $next_states]} {
  lappend failures "no scan master found in $::env(PROVE_LIBERTY)"
}

# with SE at 1 the next state must not depend on D, with SE at 0 not on SI
dict for {cell expression} $next_states {
  set SE 1
  foreach SI {0 1} {
    set D 0
    set low [expr $expression]
    set D 1
    set high [expr $expression]
    if {$low != $high} {
      lappend failures "$cell captures D with SE at 1"
    }
  }
  set SE 0
  foreach D {0 1} {
    set SI 0
    set low [expr $expression]
    set SI 1
    set high [expr $expression]
    if {$low != $high} {
      lappend failures "$cell captures SI with SE at 0"
    }
  }
}

# every SE pin is the scan_en port, through buffers and pairs of inverters
read_db $::env(PROVE_ODB)
set block [ord::get_db_block]
set traced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  if {![dict exists $next_states $master]} {
    lappend failures "[$inst getName]: $master is not in the Liberty files read"
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set inverted 0
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      set source [lindex $ports 0]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne "scan_en" || $inverted} {
    lappend failures "[$inst getName]/SE is not driven by scan_en"
  } else {
    incr traced
  }
}

if {[llength $failures]} {
  puts "FAIL $name: [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}
puts "PASS $name: [dict size $next_states] scan masters ignore D with SE at 1 and SI with SE at 0, $traced SE pins driven by scan_en"
