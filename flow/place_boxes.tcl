# place_boxes.tcl: the core and every placed instance as "kind x0 y0 x1 y1" in um
# env: BOXES_ODB, BOXES_OUT
read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES_OUT) w]
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match tpi_* [$inst getName]]} {
    set kind inserted
  } elseif {[string match SDF* $name]} {
    set kind flop
  } elseif {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}
close $out
