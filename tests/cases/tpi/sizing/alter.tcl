# usage: openroad -exit -no_init alter.tcl
#   env: ODB ODB_OUT EDIT (first_drive, unbuffer, rvt or masters_of) [BEFORE_ODB]
# Writes a copy of a result as a tool without the sizing rules would have left it.
read_db $env(ODB)
set block [ord::get_db_block]
set count 0

proc swap {inst master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "no master $master" }
  if {[[$inst getMaster] getName] eq $master} { return }
  $inst swapMaster $found
  incr ::count
}

switch $env(EDIT) {
  first_drive {
    # TP-FFs and control gates back to the first drive of their row
    set first {SDFH x1 SDFL x1 AND2 x2 OR2 x2 NAND2 xp5 NOR2 xp33}
    foreach inst [$block getInsts] {
      if {![regexp {^tpi_(ff|ctl)_} [$inst getName]]} continue
      regexp {^([A-Z]+[0-9]?)x[0-9a-z]+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> function suffix
      if {[dict exists $first $function]} { swap $inst $function[dict get $first $function]$suffix }
    }
  }
  unbuffer {
    # each lockup latch drives its link again
    foreach inst [$block getInsts] {
      if {![string match tpi_lockup_* [$inst getName]]} continue
      set net [[$inst findITerm Q] getNet]
      foreach term [$net getITerms] {
        set buffer [$term getInst]
        if {![$term isInputSignal] || ![string match BUFx* [[$buffer getMaster] getName]]} continue
        set out [[$buffer findITerm Y] getNet]
        foreach load [$out getITerms] {
          if {[$load isInputSignal]} { $load disconnect; $load connect $net }
        }
        foreach port [$out getBTerms] { $port disconnect; $port connect $net }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr count
      }
    }
  }
  rvt {
    foreach inst [$block getInsts] {
      if {![string match tpi_* [$inst getName]]} continue
      swap $inst [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_R]
    }
  }
  masters_of {
    # scan-out buffers back to the masters of the database before
    set before [odb::dbDatabase_create]
    odb::read_db $before $env(BEFORE_ODB)
    set before_block [[$before getChip] getBlock]
    foreach inst [$block getInsts] {
      if {![string match tpi_scan_out_* [$inst getName]]} continue
      set old [$before_block findInst [$inst getName]]
      if {$old ne "NULL"} { swap $inst [[$old getMaster] getName] }
    }
  }
  default { error "unknown edit $env(EDIT)" }
}
if {$count == 0} { error "$env(EDIT) changed nothing in $env(ODB)" }
puts "altered: $env(EDIT), $count changes"
write_db $env(ODB_OUT)
