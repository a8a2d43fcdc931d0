# one input check: load the design with the given settings and overrides
# and expect an input error whose message contains the expected words
foreach part {settings liberty netlist timing cop checks select} {
  source [file join $::env(TPI_HOME) $part.tcl]
}
set name $::env(CASE)
set expect $::env(EXPECT)
set overrides [expr {[info exists ::env(OVERRIDES)] ? $::env(OVERRIDES) : ""}]
set status [catch {
  set settings [tpi::settings::load $::env(SETTINGS) $overrides]
  tpi::checks::load_design $settings
} message options]
if {$status == 0 && $expect eq ""} {
  puts "PASS $name"
  exit 0
}
if {$status == 0} {
  puts "FAIL $name: no error, expected '$expect'"
  exit 1
}
if {[dict get $options -errorcode] ne {TPI INPUT}} {
  puts "FAIL $name: internal error: [lindex [split $message \n] 0]"
  exit 1
}
foreach word $expect {
  if {[string first $word $message] < 0} {
    puts "FAIL $name: message '$message' does not name '$word'"
    exit 1
  }
}
puts "PASS $name"
