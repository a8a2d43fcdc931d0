# supply pins of the kept cells
# global_connect skips instances marked dont_touch (ODB-0383), which left the
# kept cells' VDD and VSS on no net. Their marks are lifted for the
# connection and set again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 941 "supply pins of [llength $kept] kept cells connected"
