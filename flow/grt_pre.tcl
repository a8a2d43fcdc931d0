# legalisation in the repair after global routing
# ORFS calls detailed_placement there with its default bounds of 500 sites
# and 100 rows, which failed beside the bank pins and input ports once hold
# repair had added its buffers (DPL-0036). It gets the bounds used after the
# clock tree instead, 1,500 by 300 um, which leave it unbounded on this core.
rename ::detailed_placement ::stock_detailed_placement
proc ::detailed_placement {args} {
  ::stock_detailed_placement -max_displacement {1500 300} {*}$args
}
