# usage: openroad -exit -no_init tree.tcl, with env SETTINGS ODB INSTANCE NET OUT
# Moves the clock pin of INSTANCE onto NET, as a clock tree that hangs it on a
# late leaf would, and writes the database and its netlist.
set settings [interp create -safe]
set handle [open $env(SETTINGS)]
interp eval $settings [read $handle]
close $handle
foreach file [interp eval $settings {set lef}] { read_lef $file }
read_db $env(ODB)
set block [ord::get_db_block]
set inst [$block findInst $env(INSTANCE)]
set net [$block findNet $env(NET)]
if {$inst eq "NULL" || $net eq "NULL"} {
  puts "error: no instance $env(INSTANCE) or net $env(NET) in $env(ODB)"
  exit 1
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $net
write_db $env(OUT).odb
write_verilog $env(OUT).v
