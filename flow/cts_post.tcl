# hang each bank on the leaf net of the nearest flop of its clock
set block [ord::get_db_block]

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set root [clock_root $net]
  if {$root ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $root $x $y $net]
  }
}

foreach bank $::bank_clocks {
  lassign $bank name root
  set inst [$block findInst $name]
  lassign [$inst getLocation] bank_x bank_y
  set bank_y [expr {$bank_y + [[$inst getMaster] getHeight] / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root x y net
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "no register of $root to clock $name from"
  }
  [$inst findITerm clk] connect $best
  utl::info FLW 922 "$name clocked from [$best getName]"
}

# timing repair against port budgets that follow the built tree
set ::clock_tree_built 1
source $::env(VU_SDC)
estimate_parasitics -placement
repair_timing_helper
# Hold repair adds thousands of buffers, and legalising them within the
# default 500 sites and 100 rows failed beside the bank pins and input ports
# (DPL-0036).
detailed_placement -max_displacement {1500 300}
check_placement -verbose
