# openroad -exit -no_init probe.tcl  (env: TPI_HOME SETTINGS OUT)
# new SE and test_mode loads at fixed spots, each given a driver by the tool
source $env(TPI_HOME)/tpi/tpi.tcl
set settings [tpi::settings::load $env(SETTINGS) {}]
tpi::checks::load_design $settings
tpi::netlist::build $settings
tpi::timing::setup $settings
tpi::edit::build_rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {port master pin x y} {
  scan_en SDFHx1 SE 21 21   scan_en SDFHx1 SE 51 51   scan_en SDFHx1 SE 34 43
  scan_en SDFHx1 SE 49 21   scan_en SDFHx1 SE 21 49
  test_mode AND2x2 A 23 47   test_mode AND2x2 A 36 37
} {
  set inst [tpi::edit::make_inst probe_$index ${master}_ASAP7_75t_R]
  if {![tpi::edit::place_near $inst [expr {$x * $dbu}] [expr {$y * $dbu}] [expr {10 * $dbu}]]} {
    error "no site for probe_$index"
  }
  set result [tpi::edit::control_load $port $inst $pin $settings "" tpi::edit::place_near]
  if {[dict exists $result error]} { error [dict get $result error] }
  puts "# probe_$index/$pin on [[[$inst findITerm $pin] getNet] getName]"
  incr index
}
write_db $env(OUT)
