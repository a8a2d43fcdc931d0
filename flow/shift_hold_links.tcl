# shift_hold_links.tcl: each scan input with the register that launches into
# it and the clock nets of both ends
# env: LINKS_ODB, LINKS_OUT; writes endpoint, launch, capture_clock_net,
# launch_clock_net and same_leaf (1 where both ends share a clock net)
read_db $::env(LINKS_ODB)
set block [ord::get_db_block]

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# back from a net through single-input cells to a register or a port
proc launch_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list port ""] }
    set inst [$driver getInst]
    set clock [clock_net $inst]
    if {$clock ne ""} { return [list [$inst getName] $clock] }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {[llength $inputs] != 1} { return [list [$inst getName] ""] }
    set net [lindex $inputs 0]
  }
  return [list unresolved ""]
}

set out [open $::env(LINKS_OUT) w]
puts $out "endpoint\tlaunch\tcapture_clock_net\tlaunch_clock_net\tsame_leaf"
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} { continue }
  set capture [clock_net $inst]
  lassign [launch_of [$si getNet]] launch launch_clock
  set name [string map {\\ {}} [$inst getName]]
  puts $out "$name/SI\t$launch\t$capture\t$launch_clock\t[expr {$capture ne "" && $capture eq $launch_clock}]"
}
close $out
