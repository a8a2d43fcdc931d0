# cell_area.tcl: standard-cell count and area of a database, macros and taps apart
# env: AREA_ODB; prints "figure value" lines
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [dict create std_cells 0 std_cell_area_um2 0.0 macro_area_um2 0.0 tap_cells 0 scan_flops 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + $area}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict incr figures tap_cells
  } else {
    dict incr figures std_cells
    dict set figures std_cell_area_um2 [expr {[dict get $figures std_cell_area_um2] + $area}]
    if {[string match SDF* [$master getName]]} {
      dict incr figures scan_flops
    }
  }
}
set core [$block getCoreArea]
dict set figures core_area_um2 [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
dict for {name value} $figures {
  puts [format "%s\t%s" $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
