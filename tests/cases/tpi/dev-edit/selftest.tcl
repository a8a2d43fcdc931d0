# openroad -exit -no_init selftest.tcl  (env: TPI_HOME SETTINGS)
source $env(TPI_HOME)/tpi/tpi.tcl

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc expect_input_error {name script pattern} {
  set code [catch {uplevel #0 $script} message options]
  if {!$code} {
    result $name 0 "no error raised"
  } elseif {[lrange [dict get $options -errorcode] 0 1] ne {TPI INPUT}} {
    result $name 0 "raised a non-input error: $message"
  } elseif {![regexp -- $pattern $message]} {
    result $name 0 "message '$message' does not match '$pattern'"
  } else {
    result $name 1 ""
  }
}

set settings [tpi::settings::load $env(SETTINGS) {}]
set ::tpi::scandef::ports [list [dict get $settings scan_in] [dict get $settings scan_out]]
set design [dict get $settings design]
set folder [dict get $settings out_dir]
tpi::checks::load_design [dict replace $settings odb $folder/$design.odb verilog $folder/$design.v]
set scandef $folder/$design.scandef
set handle [open $scandef]
set text [read $handle]
close $handle

proc variant {name text} {
  set path [file join $::folder bad_$name.scandef]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  return $path
}

# the tool's own SCANDEF reads back
if {[catch {tpi::scandef::read $scandef} chains]} {
  result scandef_reads_back 0 $chains
} else {
  result scandef_reads_back [expr {[llength $chains] == [dict get $settings chains]}] "[llength $chains] chains"
}

# two FLOATING elements exchanged in the file only
regexp {FLOATING (\S+) \( IN SI \) \( OUT QN \) (\S+) \( IN SI \) \( OUT QN \)} $text -> first second
set swapped [string map [list "FLOATING $first ( IN SI ) ( OUT QN ) $second" "FLOATING $second ( IN SI ) ( OUT QN ) $first"] $text]
expect_input_error scandef_order_mismatch [list tpi::scandef::read [variant order $swapped]] "not connected"

set unknown [string map [list "$second ( IN SI )" "no_such_flop ( IN SI )"] $text]
expect_input_error scandef_unknown_instance [list tpi::scandef::read [variant unknown $unknown]] "no_such_flop"

set pin [string map [list "$second ( IN SI )" "$second ( IN SX )"] $text]
expect_input_error scandef_unknown_pin [list tpi::scandef::read [variant pin $pin]] "no pin SX"

set count [regsub {SCANCHAINS [0-9]+ ;} $text {SCANCHAINS 99 ;}]
expect_input_error scandef_chain_count [list tpi::scandef::read [variant count $count]] "declares 99"

# a scan output on a dont_touch net stops stitching before any edit
set flop [lindex [tpi::stitch::scan_flops] 0]
set net [[$flop findITerm QN] getNet]
$net setDoNotTouch 1
expect_input_error dont_touch_scan_net [list tpi::stitch::check $settings] "dont_touch net"
$net setDoNotTouch 0
if {[catch {tpi::stitch::check $settings} message]} {
  result dont_touch_cleared 0 $message
} else {
  result dont_touch_cleared 1 ""
}

exit [expr {$failures ? 1 : 0}]
