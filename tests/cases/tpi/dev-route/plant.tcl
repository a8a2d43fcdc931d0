# usage: openroad -exit -no_init plant.tcl  (env: ODB ODB_OUT)
# the first routed signal net with two sinks or more loses its wire
read_db $env(ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} {
    puts "opened: [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $env(ODB_OUT)
