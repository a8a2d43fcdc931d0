# openroad -exit -no_init -no_splash loads.tcl, env LOADS_ODB LOADS_REPORT LOADS_OUT
# writes {inst pin master slow_fF fast_fF} for every output of a scan-out buffer, with the
# placement estimate of the timer and the Liberty files of the report's settings
source [file join [file dirname [info script]] lib.tcl]

set settings {}
foreach row [tpitest::section_rows [tpitest::read_report $env(LOADS_REPORT)] settings] {
  dict set settings [dict get $row key] [dict get $row value]
}
define_corners slow fast
foreach corner {slow fast} {
  if {![dict exists $settings liberty_$corner] || ![llength [dict get $settings liberty_$corner]]} {
    error "the report's settings give no liberty_$corner"
  }
  foreach path [dict get $settings liberty_$corner] { read_liberty -corner $corner $path }
}
read_db $env(LOADS_ODB)
set block [ord::get_db_block]
source [tpitest::platform]/setRC.tcl
estimate_parasitics -placement

set lines {}
foreach inst [$block getInsts] {
  if {![string match tpi_scan_out_* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set net [get_nets -of_objects $pin]
    set loads [lmap corner {slow fast} {expr {[$net capacitance [sta::find_scene $corner] max] * 1e15}}]
    lappend lines [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] {*}$loads]
  }
}
tpitest::spit $env(LOADS_OUT) [join $lines \n]\n
