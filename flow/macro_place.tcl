# register-file banks in rows along the top and bottom core edges
# fakeram7 pins all sit on the left edge (M4), so each bank keeps an open
# channel on its left for the pin escape and the hold buffers on its inputs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
set count [llength $banks]
if {$count == 0} {
  return
}

set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
# one row where two would leave no band for the logic between them
set top_count [expr {($count + 1) / 2}]
if {$core_y1 - $core_y0 < 2 * $height + 20} {
  set top_count $count
}
set site_width 0.054
set row_height 0.270

proc place_row {names y count core_x0 core_x1 width site_width} {
  set pitch [expr {($core_x1 - $core_x0) / $count}]
  set slot 0
  foreach name $names {
    set x [expr {$core_x0 + ($slot + 1) * $pitch - $width}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr slot
  }
}

set top_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
set names [lmap bank $banks {lindex $bank 0}]
place_row [lrange $names 0 [expr {$top_count - 1}]] $top_y $top_count $core_x0 $core_x1 $width $site_width
if {$count > $top_count} {
  place_row [lrange $names $top_count end] $core_y0 [expr {$count - $top_count}] \
    $core_x0 $core_x1 $width $site_width
}
