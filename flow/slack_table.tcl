# endpoint to value for one column of a tab-separated table, by default
# numbers only
proc read_column {file column {numbers 1}} {
  set handle [open $file]
  set header [split [gets $handle] \t]
  set index [lsearch -exact $header $column]
  if {$index < 0} {
    close $handle
    error "$file has no column $column"
  }
  set values [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set value [lindex $fields $index]
    if {!$numbers || ([string is double -strict $value] && abs($value) < 1e29)} {
      dict set values [lindex $fields 0] $value
    }
  }
  close $handle
  return $values
}

# nearest-rank percentile, share between 0 and 1
proc percentile {values share} {
  set values [lsort -real $values]
  return [lindex $values [expr {max(0, int(ceil($share * [llength $values])) - 1)}]]
}
